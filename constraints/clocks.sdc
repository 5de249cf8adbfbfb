# CLOCKS
# All four are defined in every mode, because the controllers' own flops run on the functional clocks
# even where the mode stops those clocks at their gates.
create_clock -name sym_clk -period 8.333 [get_ports sym_clk]
create_clock -name rx_clk -period 10.416 [get_ports rx_clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
