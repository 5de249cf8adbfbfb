source [file join [file dirname [info script]] clocks.sdc]

# MODE
set_case_analysis 0 [get_ports test_mode] ;# functional clocks and reset synchronizers
set_case_analysis 0 [get_ports scan_en]   ;# no shift in functional mode

# SYM_CLK
set_clock_uncertainty -setup 0.25 [get_clocks sym_clk]

# RX_CLK
set_clock_uncertainty -setup 0.31 [get_clocks rx_clk]

# PCLK
set_clock_uncertainty -setup 0.25 [get_clocks pclk]

# SCAN_CLK
# Idle in this mode, so it takes the general figure.
set_clock_uncertainty -setup 0.31 [get_clocks scan_clk]

# Idle: stopped at the scan side of each controller by its gate enable, which test_mode holds low.
set_case_analysis 0 [get_pins {u_occ_sym.u_scan_gate.u_cell/GATE}]
set_case_analysis 0 [get_pins {u_occ_rx.u_scan_gate.u_cell/GATE}]
set_case_analysis 0 [get_pins {u_pclk_tm.u_scan_gate.u_cell/GATE}]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] datapath_io.sdc]
source [file join [file dirname [info script]] test_io.sdc]
source [file join [file dirname [info script]] resets.sdc]

# APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$pclk_outside -max 9.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# CROSSINGS
source [file join [file dirname [info script]] crossings.sdc]
bound_crossing sym_clk rx_clk    ;# u_usq write pointer, sym reset level, initialisation done
bound_crossing rx_clk sym_clk    ;# u_adcq write pointer, rx reset level
bound_crossing sym_clk pclk      ;# snapshot and readback handshakes, status events
bound_crossing pclk sym_clk      ;# snapshot bundle, readback request
bound_crossing rx_clk pclk       ;# underrun and overrun events

# The next mode read into this session starts from the standard grade.
unset speed_grade
