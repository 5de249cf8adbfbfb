# LAYOUT
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# MODE AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set wires extracted
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires estimated
}

set skew_limit 0.6
set failures 0
proc fail {message} {
  puts "fault: $message"
  incr ::failures
}

# DATA OUTPUTS
# Each A_DOUT net of u_coef must reach its capture register in u_bin directly, with no cell between.
set macro [$block findInst u_coef.u_macro]
if {$macro eq "NULL"} {
  fail "no u_coef.u_macro in the layout"
  set registers {}
} else {
  set registers {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      fail "$pin drives [llength $loads] pins"
      continue
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match {u_bin.coef_q*} [$inst getName]] || [[$load getMTerm] getName] ne "D"} {
      fail "$pin reaches [$inst getName]/[[$load getMTerm] getName] ([[$inst getMaster] getName]), not a capture register"
      continue
    }
    lappend registers [$inst getName]
  }
  if {[llength $registers] != 64} {
    fail "[llength $registers] of 64 outputs reach a capture register directly"
  }
}

# CLOCK ARRIVALS
# The macro's clock pin must arrive no later than its capture registers, and within the skew limit.
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    fail "no arrival at $pin"
    return 0.0
  }
  return $value
}
set macro_arrival [arrival u_coef.u_macro/A_CLK]
set earliest ""
set latest ""
foreach register $registers {
  set value [arrival $register/CLK]
  if {$earliest eq "" || $value < $earliest} {
    set earliest $value
  }
  if {$latest eq "" || $value > $latest} {
    set latest $value
  }
}
if {$earliest ne ""} {
  puts [format "coef_read: A_CLK %.3f ns, capture registers %.3f to %.3f ns (%s wires, slow corner)" \
    $macro_arrival $earliest $latest $wires]
  if {$macro_arrival > $earliest + 0.0005} {
    fail [format "A_CLK arrives %.3f ns after the first capture register" [expr {$macro_arrival - $earliest}]]
  }
  if {$latest - $macro_arrival > $skew_limit} {
    fail [format "capture registers arrive up to %.3f ns after A_CLK, over the skew limit of %.1f ns" \
      [expr {$latest - $macro_arrival}] $skew_limit]
  }
}

# SLACK
set worst ""
foreach register $registers {
  set slack [get_property [get_pins $register/D] slack_max]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst ne ""} {
  puts [format "coef_read: worst setup slack %.3f ns at the capture registers" $worst]
  if {$worst < 0} {
    fail "setup missed at the capture registers"
  }
}

if {$failures == 0} {
  puts "CHECK PASS coef_read"
} else {
  puts "CHECK FAIL coef_read: $failures faults"
}
