source flow/setup.tcl
source flow/timing.tcl
read_stage $::env(ROUTED_STAGE)
define_mode_scenes
set ::clock_tree_built 1

# LAYOUT
# The GDS is merged from this DEF outside the router.
write_def $build/final.def
write_verilog $build/final.v

# ABSTRACT, PARASITICS AND TIMING VIEWS
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/views/$design.spef
read_spef $build/views/$design.spef
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    write_timing_model -scene ${mode}_$corner -library_name ${design}_${mode}_$corner \
      $build/views/${design}_${mode}_$corner.lib
  }
}
report_scenes 6_final
