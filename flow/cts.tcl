source flow/setup.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/spares.tcl
read_stage 3_place
define_mode_scenes
set_wire_values
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most eight sinks. The spare
# flops are ordinary sinks, let go while the builder connects their clock pins.
release_spare_flops
clock_tree_synthesis -buf_list $::flow(cts_buffers) -root_buf [lindex $::flow(cts_buffers) end] \
  -sink_clustering_size $::flow(cts_cluster) -sink_clustering_max_diameter $::flow(cts_diameter) \
  -distance_between_buffers $::flow(cts_distance) -max_skew $::flow(cts_skew)
set_propagated_clock [all_clocks]
repair_clock_nets
hold_spares
detailed_placement

# REPAIR BEHIND THE TREE
# Port budgets count from the mean clock arrival, which the constraints read again once the tree stands.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
repair_timing -hold -hold_margin $::flow(hold_margin)
detailed_placement
check_placement -verbose

global_connect
check_supplies_connected
estimate_parasitics -placement
report_scenes 4_cts
write_stage 4_cts
