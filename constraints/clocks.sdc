# GRADE
# The standard grade runs sym_clk at 120 MHz. The fast grade (132 MHz) reads each mode's file through
# constraints/fast/, which sets speed_grade first. The grade sets the functional periods and the bound on
# crossings, resets and idle ports, because the u_usq pointer can change once every sym_clk period. Port
# budgets and uncertainties are the same at both grades.
if {![info exists speed_grade]} {
  set speed_grade standard
}
set sym_period [dict get {standard 8.333 fast 7.576} $speed_grade]
set rx_period [dict get {standard 10.416 fast 9.470} $speed_grade]
set max_delay [dict get {standard 7.0 fast 6.3} $speed_grade]

# CLOCKS
# All four are defined in every mode, because the controllers' own flops run on the functional clocks
# even where the mode stops those clocks at their gates.
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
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
