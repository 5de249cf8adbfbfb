source [file join [file dirname [info script]] clocks.sdc]

# MODE
set_case_analysis 1 [get_ports test_mode] ;# test clocks, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]   ;# the chains shift

# SCAN_CLK
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]

# SYM_CLK
# Only the controller's own flops run on it in this mode, so it takes the general figure.
set_clock_uncertainty -setup 0.31 [get_clocks sym_clk]

# Idle: stopped at the functional side of its controller by the gate enable, which the synchronized
# test_mode holds low.
set_case_analysis 0 [get_pins {u_occ_sym.u_func_gate.u_cell/GATE}]

# RX_CLK
set_clock_uncertainty -setup 0.31 [get_clocks rx_clk]

# Idle: stopped at the functional side of its controller, as sym_clk is.
set_case_analysis 0 [get_pins {u_occ_rx.u_func_gate.u_cell/GATE}]

# PCLK
set_clock_uncertainty -setup 0.31 [get_clocks pclk]

# Idle: stopped at the functional side of its switch, as sym_clk is.
set_case_analysis 0 [get_pins {u_pclk_tm.u_func_gate.u_cell/GATE}]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] resets.sdc]

# FUNCTIONAL PORTS
# Held by the tester while the chains shift. The specification gives them no budget in this mode, so
# they are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency $max_delay -from [get_ports {tx_sym[*] tx_valid adc_data[*] adc_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_max_delay -ignore_clock_latency $max_delay -to [get_ports {us_data[*] us_valid apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# SCAN CHAINS
# The tester's own timing, against the mean scan_clk arrival at the chains' registers (about 2 ns after the
# port's edge): each scan_in changes 13 to 23 ns after that arrival, and each scan_out is strobed 3 to
# 7 ns before the next one.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 23.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 13.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 7.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 3.0 [get_ports {scan_out[*]}]

# The next mode read into this session starts from the standard grade.
unset speed_grade
