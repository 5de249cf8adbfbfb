# SCAN CHAINS
# The chains only move in shift, where the tester's timing against scan_clk holds. In the other modes the
# scan ports carry no data, and they are bounded like asynchronous ports.
set_max_delay -ignore_clock_latency $max_delay -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $max_delay -to [get_ports {scan_out[*]}]
