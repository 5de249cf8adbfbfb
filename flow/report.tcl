source flow/setup.tcl
source flow/timing.tcl
set stage $::env(STAGE)
read_stage $stage
define_mode_scenes
set_wire_values
if {[string match "*cts*" $stage] || [string match "*route*" $stage] || [string match "*eco*" $stage]} {
  set ::clock_tree_built 1
  read_modes
}

# Routed stages are timed on extracted wires, earlier ones on wires estimated from placement.
if {[string match "*route*" $stage] || [string match "*eco*" $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_scenes ${stage}_again
foreach scene {func_slow shift_slow capture_slow} {
  report_clock_skew -scene $scene
  report_clock_latency -scene $scene
}
