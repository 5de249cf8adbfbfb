# LAYOUT
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# PARASITICS
# The placed layout has no routes, so wires are estimated from placement.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# MODE
set mode $::env(MODE)
read_sdc $::env(CHECK_SDC)

# BOUND
# The grade's bound is set again on every reset port, so the slack is read against the specification's
# figure whatever the constraints give.
set bound $::env(RESET_BOUND)
set ports {sym_rst_n rx_rst_n pclk_rst_n}
foreach port $ports {
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
}

# RECOVERY
# The latest arrival at each endpoint of a port, with the endpoint's recovery or setup time
set faults {}
foreach port $ports {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints($port) {}
  if {![llength $paths]} {
    lappend faults "no timed endpoint behind $port in $mode mode"
    continue
  }
  foreach path $paths {
    lappend endpoints($port) [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![info exists worst($port)] || $slack < [lindex $worst($port) 0]} {
      set worst($port) [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}

# REMOVAL
# The constraints give reset ports no hold check, because their edges have no relation to any clock.
# That exception is lifted here only to read the earliest arrival at the reset pins among the same
# endpoints. The few data endpoints (synchronizer inputs of other domains) are left out, since a
# register's own output also reaches them.
foreach port $ports {
  unset_path_exceptions -hold -from [get_ports $port]
}
foreach port $ports {
  set earliest($port) ""
  foreach pin $endpoints($port) {
    if {![string match */RESET_B [get_full_name $pin]]} {
      continue
    }
    foreach edge {arrival_min_rise arrival_min_fall} {
      set arrival [get_property $pin $edge]
      if {[string is double -strict $arrival] && $arrival < 1e6 &&
          ($earliest($port) eq "" || $arrival < $earliest($port))} {
        set earliest($port) $arrival
      }
    }
  }
  if {[llength $endpoints($port)] && $earliest($port) eq ""} {
    lappend faults "no earliest arrival behind $port in $mode mode"
  }
}

# FIGURES
set file [open $::env(RESET_FILE) a]
if {[tell $file] == 0} {
  puts $file [format "%-8s %-11s %9s %8s %11s %10s %9s  %s" \
    mode port endpoints bound_ns earliest_ns latest_ns slack_ns result]
}
foreach port $ports {
  if {![info exists worst($port)]} {
    continue
  }
  lassign $worst($port) slack pin
  set latest [expr {$bound - $slack}]
  set ok [expr {$slack >= 0}]
  if {!$ok} {
    lappend faults [format "%s in %s mode: %.3f ns with recovery at %s, over %.3f ns" $port $mode $latest $pin $bound]
  }
  puts $file [format "%-8s %-11s %9d %8.3f %11.3f %10.3f %9.3f  %-4s %s" $mode $port [llength $endpoints($port)] \
    $bound $earliest($port) $latest $slack [expr {$ok ? "PASS" : "FAIL"}] $pin]
}
close $file

puts "resets: $mode mode, bound $bound ns, estimated wires"
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL: resets in $mode mode, [llength $faults] faults"
  exit 1
}
puts "CHECK PASS: resets in $mode mode"
exit 0
