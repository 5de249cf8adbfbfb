# LAYOUT
# One corner and one mode a session, since with two corners loaded the propagated latencies mix.
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libraries [list $::env(KIT_LIB_SLOW) {*}$::env(KIT_MACRO_LIBS)]
} else {
  set libraries [list $::env(KIT_LIB_FAST) {*}$::env(KIT_MACRO_FAST)]
}
foreach lib $libraries {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# Every mode holds scan_en by case analysis. The budgets time its network on its own: scan_en is the
# only timed input, and one ideal clock stands for the sinks' capture edge. The hold side takes the
# mode's own clocks, with the tree's insertion, and scan_en as an input on scan_clk.
set scan_period 40.0
if {$mode eq "budget"} {
  create_clock -name capture_edge -period $scan_period [get_ports {sym_clk rx_clk pclk scan_clk}]
  set_case_analysis 1 [get_ports test_mode]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
} else {
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated"
}

set failed 0
set file [open $::env(SCAN_EN_FILE) w]

# SETUP BUDGETS
# In capture, scan_en may fall at the end of cycle 0 and the first functional pulse comes 3T later (sym_clk,
# the shorter period, of the grade). In shift, scan_en changes at least 5 ns before the next shift edge.
# Both are taken at the port, without the tree's insertion at the sink, which only adds time. The input
# delay places the scan_en edge one budget before the ideal edge, so the setup slack is the budget left over.
if {$mode eq "budget"} {
  set capture_budget [format %.3f [expr {3 * $::env(SYM_PERIOD)}]]
  puts $file [format "%-8s %9s %9s %9s %8s  %s" budget limit_ns worst_ns slack_ns endpoints worst_pin]
  foreach {name budget} [list capture $capture_budget shift 5.0] {
    set_input_delay -clock capture_edge [expr {$scan_period - $budget}] [get_ports scan_en]
    set endpoints 0
    set worst ""
    set worst_pin ""
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      incr endpoints
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
      }
    }
    if {$endpoints == 0} {
      puts "fault: no timed endpoint behind scan_en for the $name budget"
      set failed 1
      continue
    }
    set used [expr {$budget - $worst}]
    set ok [expr {$worst >= 0}]
    if {!$ok} {
      set failed 1
    }
    puts $file [format "%-8s %9.3f %9.3f %9.3f %8d  %s %s" $name $budget $used $worst $endpoints $worst_pin \
      [expr {$ok ? "PASS" : "FAIL"}]]
    puts [format "scan_en: %s %s budget %.3f ns, worst arrival with setup %.3f ns at %s, %d endpoints" \
      [expr {$ok ? "PASS" : "FAIL"}] $name $budget $used $worst_pin $endpoints]
  }

  # Every scan flop's SCE pin must be among the timed endpoints.
  set untimed 0
  foreach pin [get_pins -hierarchical */SCE] {
    set arrival [get_property $pin arrival_max_fall]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      incr untimed
    }
  }
  puts "scan_en: [llength [get_pins -hierarchical */SCE]] SCE pins, $untimed untimed, $wires wires"
  if {$untimed > 0 || [llength [get_pins -hierarchical */SCE]] == 0} {
    set failed 1
  }
}

# HOLD
# Times count from the last shift edge at 0 ns. scan_en falls after the last shift pulse (cycle 0) and
# rises after the pclk capture pulse (cycle 3, rising at 120 ns). Each earliest time becomes a minimum input
# delay on the scan_clk falling edge of its cycle, so the timer holds it against the rising edge before
# that, at the edge's latest arrival at each pin and with the pin's hold time.
if {$mode ne "budget"} {
  puts $file [format "%-7s %-5s %-4s %8s %9s %6s %5s %7s  %s" mode corner edge time_ns margin_ns pins short missing \
    worst_pin]
  if {$mode eq "shift"} {
    set edge fall
    set time $::env(SCAN_EN_FALL)
    set cycle 0
    set against "the last shift edge"
  } else {
    set edge rise
    set time $::env(SCAN_EN_RISE)
    set cycle 3
    set against "the pclk capture edge"
  }
  set_input_delay -clock scan_clk -clock_fall -min [expr {$time - ($cycle + 0.5) * $scan_period}] \
    [get_ports scan_en]

  # Pins that must be held: the SCE pins clocked by scan_clk in this mode. The controllers' own gates tie
  # their test enables low.
  set expected {}
  foreach pin [get_pins -hierarchical */SCE] {
    if {[regexp {^(u_occ_sym|u_occ_rx|u_pclk_tm)\.} [get_full_name $pin]]} {
      continue
    }
    set clocks {}
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && is_clock"] {
      foreach clock [get_property $clock_pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    if {"scan_clk" in $clocks} {
      lappend expected [get_full_name $pin]
    }
  }

  # The controllers' trigger synchronizers take scan_en on their functional clocks, and in capture the
  # sym and rx registers are clocked by functional pulses that end long before scan_en rises. Neither has
  # a timing relation to scan_clk, so only the pins that scan_clk captures are judged.
  set pins 0
  set other_clocks 0
  set short 0
  set worst ""
  set worst_pin ""
  foreach path [find_timing_paths -${edge}_from [get_ports scan_en] -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "scan_clk"} {
      incr other_clocks
      continue
    }
    incr pins
    set name [get_full_name [get_property $path endpoint]]
    set held($name) 1
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr short
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
  }

  set missing 0
  foreach name $expected {
    if {![info exists held($name)]} {
      incr missing
    }
  }
  if {$pins == 0 || [llength $expected] == 0} {
    puts "fault: no $edge hold check from scan_en to a pin on scan_clk in $mode mode at the $corner corner"
    set failed 1
  } else {
    set ok [expr {$short == 0 && $missing == 0}]
    if {!$ok} {
      set failed 1
    }
    puts [format "scan_en: %s %s hold, %s corner, %s mode: %s %.3f ns after the last shift edge, %s %.3f ns at %s" \
      [expr {$ok ? "PASS" : "FAIL"}] $edge $corner $mode [expr {$edge eq "fall" ? "falls" : "rises"}] $time \
      "worst margin" $worst $worst_pin]
    puts [format "scan_en: %d pins held against %s, %d short, %d of %d SCE pins without a hold check, %s" \
      $pins $against $short $missing [llength $expected] \
      "$other_clocks on other clocks left out, $wires wires"]
    puts $file [format "%-7s %-5s %-4s %8.3f %9.3f %6d %5d %7d  %s" $mode $corner $edge $time $worst $pins $short \
      $missing $worst_pin]
  }
}
close $file

if {$failed} {
  puts "CHECK FAIL: scan_en"
  exit 1
}
puts "CHECK PASS: scan_en"
exit 0
