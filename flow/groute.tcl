source flow/setup.tcl
source flow/timing.tcl
read_stage 4_cts
define_mode_scenes
set_wire_values
set ::clock_tree_built 1

# GLOBAL ROUTE FOR JUDGEMENT
# The routing stage's first global route on the tree's database, with the congestion map and the
# scenes' timing on its wires, written to reports of its own. No database is written.
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/4_groute_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_scenes 4_groute
