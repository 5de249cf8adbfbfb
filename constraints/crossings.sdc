# CROSSINGS
# Every path between two domains ends in a synchronizer, or in data that a synchronized handshake,
# toggle or Gray pointer holds stable while it is read.
proc bound_crossing {from to} {
  # Bounded inside the sym_clk period, in which the u_usq pointer can change again (clocks.sdc).
  upvar max_delay bound
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  # No hold check between edges that have no fixed relation.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
