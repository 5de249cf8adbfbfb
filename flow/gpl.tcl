source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
source flow/timing.tcl
source flow/checks.tcl
read_stage 1_floorplan
define_mode_scenes
set_wire_values
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
set_global_routing_layer_adjustment $::flow(min_layer)-$::flow(max_layer) 0.3
foreach {layer adjustment} $::flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST PLACEMENT
# scan_en is left alone here, because it gets a tree of its own after the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -density $::flow(place_density) -random_seed $::flow(seed) -timing_driven

# SCAN CHAINS
# Stitched by location now that the flops have places, then placement goes on with the chain wires.
# Domains are read in functional mode, where each register sees its own tree clock.
set_mode func
release_spare_flops
set chains [stitch_scan_chains]
hold_spares
foreach chain $chains {
  puts [format "scan: chain %d %-5s %5d flops" {*}$chain]
}
set chain_file [open $build/reports/scan_chains.txt w]
puts $chain_file [join $chains \n]
close $chain_file
global_placement -density $::flow(place_density) -random_seed $::flow(seed) -incremental

global_connect
estimate_parasitics -placement
report_scenes 2_gpl
write_stage 2_gpl
write_verilog $build/2_gpl.v

# CHECKS
# They run after the database is written, so that a failed stage leaves its layout to look at.
check_endpoints_constrained
check_macros_legal
check_supplies_connected
