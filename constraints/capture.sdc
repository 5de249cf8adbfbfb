source [file join [file dirname [info script]] clocks.sdc]

# MODE
set_case_analysis 1 [get_ports test_mode] ;# test clocks, reset synchronizers bypassed
set_case_analysis 0 [get_ports scan_en]   ;# capture, functional paths into the flops

# SYM_CLK
set_clock_uncertainty -setup 0.25 [get_clocks sym_clk]

# RX_CLK
set_clock_uncertainty -setup 0.31 [get_clocks rx_clk]

# SCAN_CLK
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]

# Clocks only the pclk logic in this mode: stopped at the scan side of u_occ_sym and u_occ_rx by the
# gate enables, which scan_en holds low.
set_case_analysis 0 [get_pins {u_occ_sym.u_scan_gate.u_cell/GATE}]
set_case_analysis 0 [get_pins {u_occ_rx.u_scan_gate.u_cell/GATE}]

# PCLK
# Only the switch's own flops run on it in this mode, so it takes the general figure.
set_clock_uncertainty -setup 0.31 [get_clocks pclk]

# Idle: stopped at the functional side of its switch by the gate enable, which the synchronized
# test_mode holds low.
set_case_analysis 0 [get_pins {u_pclk_tm.u_func_gate.u_cell/GATE}]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] datapath_io.sdc]
source [file join [file dirname [info script]] test_io.sdc]
source [file join [file dirname [info script]] resets.sdc]

# APB
# The pclk logic captures on one scan_clk pulse. The specification gives these ports no budget in this
# mode, so they are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency $max_delay -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_max_delay -ignore_clock_latency $max_delay -to [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]

# CROSSINGS
# The sym_clk pulses, the rx_clk pulses and the scan_clk pulse of one capture have no fixed relation, so
# every register that takes data from another domain is masked in the capture compare. The groups keep
# these paths out of synchronous timing, and the bounds below keep them short.
set_clock_groups -asynchronous -allow_paths -group {sym_clk} -group {rx_clk} -group {scan_clk}
source [file join [file dirname [info script]] crossings.sdc]
bound_crossing sym_clk rx_clk    ;# u_usq write pointer, sym reset level, initialisation done
bound_crossing rx_clk sym_clk    ;# u_adcq write pointer, rx reset level
bound_crossing sym_clk scan_clk  ;# pclk logic: snapshot and readback handshakes, status events
bound_crossing scan_clk sym_clk  ;# pclk logic: snapshot bundle, readback request
bound_crossing rx_clk scan_clk   ;# pclk logic: underrun and overrun events

# The next mode read into this session starts from the standard grade.
unset speed_grade
