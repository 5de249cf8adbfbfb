# SCAN CHAINS
# The tester drives and strobes the chains on scan_clk. The specification gives them no budget, so they
# are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency 7.0 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 7.0 -to [get_ports {scan_out[*]}]
