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
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated"
}

# BUDGETS
# In capture, scan_en may fall at the end of cycle 0 and the first functional pulse comes 3T later (sym_clk,
# the shorter period, of the grade). In shift, scan_en rises by 155 ns and the next shift edge is at 160 ns.
# Both are taken at the port, without the tree's insertion at the sink, which only adds time.
set capture_budget [format %.3f [expr {3 * $::env(SYM_PERIOD)}]]
set budgets [list capture $capture_budget shift 5.0]

# TIMING
# Every mode holds scan_en by case analysis, so its network is timed here on its own: scan_en is the only
# timed input, and one ideal clock stands for the sinks' capture edge. The input delay places the
# scan_en edge one budget before that edge, so the setup slack is the budget left over.
set period 40.0
create_clock -name capture_edge -period $period [get_ports {sym_clk rx_clk pclk scan_clk}]
set_case_analysis 1 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set failed 0
set file [open $::env(SCAN_EN_FILE) w]
puts $file [format "%-8s %9s %9s %9s %8s  %s" budget limit_ns worst_ns slack_ns endpoints worst_pin]
foreach {name budget} $budgets {
  set_input_delay -clock capture_edge [expr {$period - $budget}] [get_ports scan_en]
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
close $file

# SCAN ENABLE PINS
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

if {$failed} {
  puts "CHECK FAIL: scan_en"
  exit 1
}
puts "CHECK PASS: scan_en"
exit 0
