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
# Extracted parasitics where the flow wrote them, else wires estimated from placement
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set wires "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated"
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6

# The clocks that must reach each tree in this mode
array set expected {
  func    {sym sym_clk rx rx_clk pclk pclk}
  shift   {sym scan_clk rx scan_clk pclk scan_clk}
  capture {sym sym_clk rx rx_clk pclk scan_clk}
}
array set controller {u_occ_sym sym u_occ_rx rx u_pclk_tm pclk}

# TREE OF EACH SINK
# A sink belongs to the tree whose controller output it reaches back through buffers, inverters and
# clock gates. The walk is kept per net, since every leaf net serves several sinks.
proc tree_of_net {net} {
  if {[info exists ::tree_cache($net)]} {
    return $::tree_cache($net)
  }
  set tree none
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[regexp {^(u_occ_sym|u_occ_rx|u_pclk_tm)\.u_tree_or\.} $name -> unit]} {
      set tree $::controller($unit)
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} $master -> kind]} {
      set input [$driver findITerm [expr {$kind in {lgcp slgcp} ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set tree [tree_of_net [$input getNet]]
      }
    }
  }
  set ::tree_cache($net) $tree
  return $tree
}

# SINKS
# Register clock pins and the SRAMs' clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

# A controller's own flops run on the clock port ahead of its gates, so they belong to the domain of
# that port. Where the mode gives the tree another clock (scan_clk), they form a group of their own.
array set port_clock {sym sym_clk rx rx_clk pclk pclk}
set faults {}
set controller_sinks 0
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend faults "$name has no clock net"
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort -unique $clocks]
  if {[regexp {^(u_occ_sym|u_occ_rx|u_pclk_tm)\.} $name -> unit]} {
    incr controller_sinks
    set tree $controller($unit)
    set wanted $port_clock($tree)
  } else {
    set tree [tree_of_net [$iterm getNet]]
    if {$tree eq "none"} {
      lappend faults "$name is on no controller's tree"
      continue
    }
    set wanted [dict get $expected($mode) $tree]
  }
  if {$clocks ne [list $wanted]} {
    lappend faults "$name on the $tree tree is reached by {$clocks}, not $wanted"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    lappend faults "$name has no arrival"
    continue
  }
  lappend arrivals($tree,$wanted) [list $arrival $name]
}

# FIGURES
set file [open $::env(CLOCK_FILE) w]
set groups {}
foreach {tree clock} $expected($mode) {
  lappend groups $tree $clock
  if {$clock ne $port_clock($tree)} {
    lappend groups $tree $port_clock($tree)
  }
}
foreach {tree clock} $groups {
  if {![info exists arrivals($tree,$clock)]} {
    lappend faults "no sink of the $tree tree on $clock in $mode mode"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($tree,$clock)]
  lassign [lindex $sorted 0] earliest first_pin
  lassign [lindex $sorted end] latest last_pin
  set skew [expr {$latest - $earliest}]
  set ok [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} {
    lappend faults [format "%s on the %s tree: insertion %.3f ns, skew %.3f ns" $clock $tree $latest $skew]
  }
  puts $file [format "%-8s %-9s %-5s %6d %7.3f %7.3f %7.3f  %-4s %s %s" $mode $clock $tree \
    [llength $sorted] $earliest $latest $skew [expr {$ok ? "PASS" : "FAIL"}] $first_pin $last_pin]
}
close $file
puts "clocks: $mode mode, $wires wires, $controller_sinks flops of the controllers counted in their port's domain"
foreach fault [lrange $faults 0 19] {
  puts "fault: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL: clocks in $mode mode, [llength $faults] faults"
  exit 1
}
puts "CHECK PASS: clocks in $mode mode"
exit 0
