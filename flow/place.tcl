source flow/setup.tcl
source flow/scan.tcl
source flow/timing.tcl
source flow/checks.tcl
read_stage 2_gpl
define_mode_scenes
set_wire_values
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
estimate_parasitics -placement

# SCAN ENABLE
# scan_en gets a tree of its own, clustered by location, before the other nets are repaired.
unset_dont_touch [get_nets scan_en]
set scan_buffers [buffer_scan_enable]
puts "scan: $scan_buffers buffers on scan_en"

# REPAIR
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_endpoints_constrained
check_macros_legal
check_supplies_connected

estimate_parasitics -placement
report_scenes 3_place
write_stage 3_place
