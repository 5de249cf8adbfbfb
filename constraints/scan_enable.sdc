# SCAN ENABLE
# Every mode holds scan_en by case analysis, so the flow times its network in this mode of its own, which
# sign-off does not read. One ideal clock stands for the capture edge at every sink, and scan_en switches
# one shift budget (5.0 ns, test-control note) before it. The 0.5 ns of uncertainty keeps repair clear
# of the budget.
create_clock -name capture_edge -period 40.0 [get_ports {sym_clk rx_clk pclk scan_clk}]
create_clock -name scan_en_edge -period 40.0
set_clock_uncertainty -setup 0.5 [get_clocks capture_edge]

set_case_analysis 1 [get_ports test_mode]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_load 0.020 [all_outputs]
set_input_delay -clock scan_en_edge 35.0 [get_ports scan_en]

# Only the scan_en paths are timed here.
set_false_path -from [get_clocks capture_edge]
set_false_path -hold -from [get_clocks scan_en_edge]
