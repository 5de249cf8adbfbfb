source flow/setup.tcl
source flow/timing.tcl
read_stage $::env(ROUTED_STAGE)
define_mode_scenes
set ::clock_tree_built 1

# LAYOUT
write_def $build/final.def
write_verilog $build/final.v
write_gds $build/final.gds

# ABSTRACT AND TIMING VIEWS
# Each corner's view comes from a session with that corner alone, since several loaded together hand
# the slow corner's clock-to-output to the fast view.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef -corner $corner $build/views/${design}_$corner.spef
}
foreach mode {func shift capture} {
  set_mode $mode
  write_sdc $build/views/${design}_$mode.sdc
}
report_scenes 6_final
