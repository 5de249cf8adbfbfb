# NETLIST
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# The controllers' own gates make the test clocking: their test enables are tied low by design.
set controller_pattern {^(u_occ_sym|u_occ_rx|u_pclk_tm)\.}
set gate_master sg13g2_slgcp_1
set min_registers 4

# SCAN_EN NETWORK
# Every net that scan_en reaches through buffers and inverters, with its polarity. Repair may put pairs
# of inverters on the net.
set scan_nets {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $scan_nets [$net getName]]} {
    continue
  }
  dict set scan_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
      set flip 0
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set output [$inst findITerm Y]
      set flip 1
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
}

# SINKS BEHIND A NET
# Registers reached from a gated clock net through clock buffers, and gates among them
proc sinks_behind {net} {
  set registers 0
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lassign [sinks_behind [$output getNet]] more deeper
        incr registers $more
        lappend gates {*}$deeper
      }
    } elseif {$master eq $::gate_master} {
      lappend gates [$inst getName]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  return [list $registers $gates]
}

# GATES
set faults {}
set gates 0
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master || [regexp $controller_pattern [$inst getName]]} {
    continue
  }
  incr gates
  set name [$inst getName]
  set test [$inst findITerm SCE]
  if {[$test getNet] eq "NULL" || ![dict exists $scan_nets [[$test getNet] getName]]} {
    lappend faults "$name: test enable not on the scan_en network"
  } elseif {[dict get $scan_nets [[$test getNet] getName]]} {
    lappend faults "$name: test enable takes scan_en inverted"
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    lappend faults "$name: gated clock drives nothing"
    continue
  }
  lassign [sinks_behind [$output getNet]] registers deeper
  foreach inner $deeper {
    lappend faults "$name: gate $inner lies behind it"
  }
  set enable [[$inst findITerm GATE] getNet]
  set key [expr {$enable eq "NULL" ? "none" : [$enable getName]}]
  dict incr group_registers $key $registers
  dict lappend group_gates $key $name
  incr gated $registers
}

# GROUPS
# Gates that share an enable net form one group, which must clock at least min_registers registers.
if {$gates > 0} {
  dict for {key count} $group_registers {
    if {$count < $min_registers} {
      lappend faults "enable $key: [llength [dict get $group_gates $key]] gates for $count registers, fewer than $min_registers"
    }
  }
  puts "gates: $gates gates in [dict size $group_registers] groups, $gated registers behind them"
} else {
  lappend faults "no clock gate outside the controllers"
}

foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL: clock gates, [llength $faults] faults"
  exit 1
}
puts "CHECK PASS: clock gates"
exit 0
