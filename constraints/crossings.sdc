# CROSSINGS
# Every path between two domains ends in a synchronizer, or in data that a synchronized handshake,
# toggle or Gray pointer holds stable while it is read.
proc bound_crossing {from to} {
  # Bounded at 7.0 ns, inside the 8.333 ns in which the u_usq pointer can change again.
  set_max_delay -ignore_clock_latency 7.0 -from [get_clocks $from] -to [get_clocks $to]
  # No hold check between edges that have no fixed relation.
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
