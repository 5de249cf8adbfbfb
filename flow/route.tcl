source flow/setup.tcl
source flow/timing.tcl
source flow/checks.tcl
read_stage 4_cts
define_mode_scenes
set_wire_values
set ::clock_tree_built 1

# GLOBAL ROUTE
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
repair_timing -hold -hold_margin $::flow(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# Diodes go in after global routing, with a margin on the ratio because rerouted long nets can
# break the rule again.
repair_antennas -ratio_margin 30
check_placement

# DETAILED ROUTE
# Fill goes in before detailed routing, and without decap cells, which break Metal1 spacing here.
filler_placement $::flow(fill_cells)
global_connect
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 0
check_placement
check_antennas -report_file $build/reports/5_antennas.rpt

report_scenes 5_route
write_stage 5_route
