source flow/settings.tcl
set build $::env(BUILD)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(KIT_LIB_FAST)
foreach lib $::env(KIT_MACRO_FAST) {
  read_liberty -corner fast $lib
}

proc read_physical {} {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
}

# Stages after the floorplan start from the previous stage's database.
proc read_stage {name} {
  read_db $::build/$name.odb
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# WIRE PARASITICS
proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# CONSTRAINTS
# Every mode is read into the session and timed at both corners, so repairs see all six scenes. The
# scan_en network gets a mode of its own at the slow corner, because the others hold it constant.
proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC_FUNC)
  read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
  read_sdc -mode capture $::env(FLOW_SDC_CAPTURE)
  read_sdc -mode scan_enable $::env(FLOW_SDC_SCAN_ENABLE)
}
