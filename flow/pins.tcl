# PIN STRETCHES
# A stretch of an edge is free where no macro lies within reach of it, since a pin there could not
# be routed into the core under the macro's obstruction.
proc free_stretches {edge low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reach [expr {$::flow(die_margin) + $::flow(macro_halo) + 5.0}]
  set busy {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    set gap $::flow(edge_gap)
    switch $edge {
      bottom { if {$y0 < $reach} { lappend busy [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]] } }
      top    { if {$y1 > [um [$die yMax]] - $reach} { lappend busy [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]] } }
      left   { if {$x0 < $reach} { lappend busy [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]] } }
      right  { if {$x1 > [um [$die xMax]] - $reach} { lappend busy [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]] } }
    }
  }
  set result {}
  set start $low
  foreach span [lsort -real -index 0 $busy] {
    lassign $span from to
    if {$from > $start} {
      lappend result [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend result [list $start $high]
  }
  set clipped {}
  foreach span $result {
    lassign $span from to
    if {$to - $from > 0} {
      lappend clipped [list $from $to]
    }
  }
  return $clipped
}

proc widest {stretches} {
  set best {}
  foreach span $stretches {
    if {$best eq "" || [lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  if {$best eq ""} {
    error "pins: no free stretch"
  }
  return $best
}

proc nearest {stretches target} {
  set best {}
  foreach span $stretches {
    set distance [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2.0 - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $span
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "pins: no free stretch"
  }
  return $best
}

proc ports_matching {patterns} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend result [$bterm getName]
        break
      }
    }
  }
  return $result
}

proc constrain_pins {patterns edge stretch} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    error "pins: nothing matches $patterns"
  }
  lassign $stretch from to
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  puts [format "pins: %d on %s from %.1f to %.1f um" [llength $names] $edge $from $to]
}

# PINS OF AN EARLIER RELEASE
# A release that must stay pin-compatible takes every pin from the table of the release before it, and
# the table must hold each port exactly once.
proc place_pins_from_table {file} {
  set block [ord::get_db_block]
  set input [open $file]
  set placed {}
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "name,*" $line]} {
      continue
    }
    lassign [split $line ,] name direction layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $file is no port"
    }
    if {[$bterm getIoType] ne $direction} {
      error "pins: $name is [$bterm getIoType], not $direction as in $file"
    }
    if {[dict exists $placed $name]} {
      error "pins: $name stands twice in $file"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set placed $name 1
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pins: port [$bterm getName] has no row in $file"
    }
  }
  puts "pins: [dict size $placed] placed from $file"
}

if {$::flow(pin_table) ne ""} {
  place_pins_from_table $::flow(pin_table)
  return
}

set die_box [$block getDieArea]
set die_x [um [$die_box xMax]]
set die_y [um [$die_box yMax]]
set edge_gap $::flow(edge_gap)

# Transmit symbols on the lower half of the west edge, next to the transmit history
set history [[macro_by_unit u_txh] getBBox]
set history_top [um [$history yMax]]
constrain_pins {tx_*} left [nearest [free_stretches left $edge_gap [expr {$die_y / 2}]] $history_top]

# Upstream samples and their clock on the lower half of the east edge
constrain_pins {adc_* us_* rx_clk} right [widest [free_stretches right $edge_gap [expr {$die_y / 2}]]]

# APB on the widest stretch of the north edge west of the keep-out, its outputs side by side
set north_end [expr {$die_x - $::flow(keepout) - $edge_gap}]
constrain_pins {apb_* pclk pclk_rst_n} top [widest [free_stretches top $edge_gap $north_end]]
set_io_pin_constraint -group -pin_names [ports_matching {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Test control and the sym_clk domain's inputs on the south edge. sym_clk enters at the middle
# because its tree root is at the centre of the die.
set south [widest [free_stretches bottom $edge_gap [expr {$die_x - $edge_gap}]]]
set middle [expr {$die_x / 2}]
if {$middle < [lindex $south 0] || $middle > [lindex $south 1]} {
  error [format "pins: the middle of the south edge (%.2f um) is outside its free stretch %.2f to %.2f um; move u_usq with ::flow(queue_gap) rather than sym_clk" \
    $middle {*}$south]
}
puts [format "pins: sym_clk at the middle, %.2f um, %.2f um inside the south stretch %.2f to %.2f um" $middle \
  [expr {min($middle - [lindex $south 0], [lindex $south 1] - $middle)}] {*}$south]
# The location is the pin's centre, so it stands half its depth inside the die.
place_pin -pin_name sym_clk -layer $::flow(pin_layer_ver) -location [list $middle 0.3] \
  -pin_size {0.3 0.6}
constrain_pins {sym_rst_n rx_rst_n scan_clk test_mode scan_en scan_in* scan_out*} bottom $south

place_pins -hor_layers $::flow(pin_layer_hor) -ver_layers $::flow(pin_layer_ver) \
  -exclude top:[format %.2f [expr {$die_x - $::flow(keepout)}]]-[format %.2f $die_x] \
  -exclude right:[format %.2f [expr {$die_y - $::flow(keepout)}]]-[format %.2f $die_y]
