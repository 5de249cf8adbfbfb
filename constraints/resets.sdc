# RESETS
# The three reset ports are asynchronous to every clock. In functional mode each reaches only its own
# synchronizer; in test mode the synchronizers are bypassed and the port reaches every register of its domain.
set reset_ports [get_ports {sym_rst_n rx_rst_n pclk_rst_n}]

# Asynchronous inputs: bounded in delay, so that a reset edge reaches all its registers within one cycle of
# the fastest clock, and with no hold check, because the edge has no relation to any clock.
set_max_delay -ignore_clock_latency $max_delay -from $reset_ports
set_false_path -hold -from $reset_ports
