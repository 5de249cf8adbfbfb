# SCAN CHAINS
# Each chain is walked from its scan_in port through SCD and Q to its scan_out port. A flop's domain
# is the net at the root of its clock, found by walking back through buffers, inverters and clock gates.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp|clkbuf)} $name]} {
      return [$net getName]
    }
    set input ""
    foreach pin {A CLK} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return "unresolved"
}

# Follows a net through buffers, inverters and delay cells to the scan data pins and the port that
# it reaches, with the number of inversions on the way.
proc scan_loads {net {inversions 0}} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend result [list flop $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      set output [expr {$kind eq "inv" ? "Y" : "X"}]
      set out [[$inst findITerm $output] getNet]
      if {$out ne "NULL"} {
        lappend result {*}[scan_loads $out [expr {$inversions + ($kind eq "inv")}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result [list port [$bterm getName] $inversions]
    }
  }
  return $result
}

proc scan_excluded_name {name} {
  foreach pattern $::flow(scan_exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set chains {}
set faults {}
set on_chain {}
for {set chain 0} {$chain < $::flow(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set end ""
  while {1} {
    set flop_loads [lsearch -all -inline [scan_loads $net] {flop *}]
    if {[llength $flop_loads] > 1} {
      lappend faults "chain $chain forks"
      break
    }
    if {[llength $flop_loads] == 1} {
      set inst [lindex $flop_loads 0 1]
      if {[lindex $flop_loads 0 2] % 2} {
        lappend faults "chain $chain inverts before [$inst getName]"
      }
      if {[lsearch -exact $flops $inst] >= 0} {
        lappend faults "chain $chain loops"
        break
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend faults "chain $chain stops at [$inst getName]"
        break
      }
      continue
    }
    # The last flop may also drive a functional output, so the chain's own port is looked for among them.
    set ports [lmap load [lsearch -all -inline [scan_loads $net] {port *}] { lindex $load 1 }]
    set end [lindex $ports 0]
    if {"scan_out\[$chain\]" in $ports} {
      set end "scan_out\[$chain\]"
    }
    break
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$end'"
  }
  set roots {}
  foreach inst $flops {
    lappend roots [clock_root [$inst findITerm CLK]]
    lappend on_chain $inst
    if {[scan_excluded_name [$inst getName]]} {
      lappend faults "chain $chain holds [$inst getName]"
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] > 1} {
    lappend faults "chain $chain crosses clock roots [join $roots {, }]"
  }
  lappend chains [list $chain [lindex $roots 0] [llength $flops]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {[llength $on_chain] != $scan_flops} {
  lappend faults "[llength $on_chain] of $scan_flops scan flops on chains"
}

# Chains of one clock root are held within 5% of each other.
set by_root {}
foreach entry $chains {
  lassign $entry chain root length
  dict lappend by_root $root $length
}
set lengths {}
dict for {root sizes} $by_root {
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  lappend lengths "$root: [join $sizes /]"
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    lappend faults "chains on $root range from $shortest to $longest"
  }
}
result scan_chains [expr {[llength $faults] == 0 && [llength $chains] == $::flow(scan_chains)}] \
  "[join $lengths {; }] [join [lrange $faults 0 5] {; }]"
