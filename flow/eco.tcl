source flow/setup.tcl
source flow/timing.tcl
read_stage 5_route
define_mode_scenes
set_wire_values
set ::clock_tree_built 1

# HOLD AND SETUP ROUND ON THE ROUTED DATABASE
# Only the nets whose pins change are rerouted: their wires go, and incremental global routing gives
# them new guides before the detailed router closes them.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::flow(hold_margin)
detailed_placement
global_route -end_incremental
filler_placement $::flow(fill_cells)
global_connect
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 0

report_scenes 6_eco
write_stage 6_eco
