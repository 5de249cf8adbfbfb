source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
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
release_spare_flops
set scan_buffers [buffer_scan_enable]
hold_spares
puts "scan: $scan_buffers buffers on scan_en"

# REPAIR
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# PORT BUFFERS
# buffer_ports now and then leaves a port out (pclk_rst_n once met its synchronizer directly), and sign-off
# wants a buffer at every input that switches. Clock ports and the two held by case analysis are left alone.
set unbuffered {sym_clk rx_clk pclk scan_clk test_mode scan_en}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in $unbuffered || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  set logic [lmap iterm $loads {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { continue } else { set iterm }
  }]
  if {[llength $logic] == 0} {
    continue
  }
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_$label -net_name port_$label
  puts "place: buffer added at input $name"
}

# Later repair takes a port buffer out as readily, so the port buffers are kept from here on.
set_dont_touch [get_cells -quiet {input* port_*}]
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
