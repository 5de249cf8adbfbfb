source flow/setup.tcl
source flow/timing.tcl
read_stage $::env(ROUTED_STAGE)
set ::clock_tree_built 1
define_mode_scenes

# LAYOUT
# The GDS is merged from this DEF outside the router.
write_def $build/final.def
write_verilog $build/final.v

# ABSTRACT AND PARASITICS
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/views/$design.spef
read_spef $build/views/$design.spef
report_scenes 6_final
