# LAYOUT
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
if {$::env(CORNER) eq "slow"} {
  set libraries [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
} else {
  set libraries [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# GATE ENABLES
# The enable pins of every register clock gate, the controllers' own gates left out
set pins {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "sg13g2_slgcp_1" && ![regexp {^(u_occ_sym|u_occ_rx|u_pclk_tm)\.} [get_full_name $inst]]} {
    lappend pins [get_pins -of_objects $inst -filter "name == GATE"]
  }
}
if {![llength $pins]} {
  puts "gating: no clock gate found"
  exit 1
}
foreach delay {max min} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts "gating: no timed path to the gates' enables ($delay)"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "gating: %s %s, %s grade, %s %.3f ns at %s over %d gates" $::env(MODE) $::env(CORNER) $::env(GRADE) \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [llength $pins]]
}
exit 0
