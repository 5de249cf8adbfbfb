source flow/settings.tcl
read_lef $::env(KIT_TECH_LEF)
read_lef $::env(CHECK_LEF)
set tech [ord::get_db_tech]

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(DESIGN)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "CHECK FAIL: $::env(CHECK_LEF) holds no macro $::env(DESIGN)"
  exit 1
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set keepout [expr {round($::flow(keepout) * $dbu)}]
set keepout_box [list [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]
set top_layer [$tech findLayer TopMetal1]

set failed {}
proc result {item faults text} {
  if {[llength $faults]} {
    lappend ::failed $item
    set text [join [lrange $faults 0 9] "; "]
    if {[llength $faults] > 10} {
      append text "; and [expr {[llength $faults] - 10}] more"
    }
  }
  puts [format "%-4s %-12s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $item $text]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc above_top {layer} {
  return [expr {[$layer getNumber] > [$::top_layer getNumber]}]
}

# SHAPES
# Every shape of the abstract, pins and obstructions, as {owner layer box}
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list OBS [$box getTechLayer] [box_list $box]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$mterm getName] [$box getTechLayer] [box_list $box]]
    }
  }
}

# KEEP-OUT AND TOP LAYERS
set faults {}
set high {}
set layers {}
foreach shape $shapes {
  lassign $shape owner layer box
  if {[overlaps $box $keepout_box]} {
    lappend faults "$owner on [$layer getName] enters the keep-out"
  }
  if {[above_top $layer]} {
    lappend high "$owner on [$layer getName]"
  }
  if {$owner eq "OBS"} {
    dict incr layers [$layer getName]
  }
}
result keepout $faults [format "no shape in the %.0f x %.0f um keep-out at (%s, %s)" \
  $::flow(keepout) $::flow(keepout) [um [lindex $keepout_box 0]] [um [lindex $keepout_box 1]]]
result top_layers $high "nothing above TopMetal1; obstructions: [join [lmap {name count} $layers {format %s:%d $name $count}] {, }]"

# SUPPLY PINS
set faults {}
set straps {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    lappend faults "no pin $net"
    continue
  }
  set count 0
  foreach shape $shapes {
    lassign $shape owner layer box
    if {$owner ne $net} {
      continue
    }
    incr count
    if {[$layer getName] ne "TopMetal1"} {
      lappend faults "$net on [$layer getName]"
    }
  }
  if {!$count} {
    lappend faults "$net has no shape"
  }
  lappend straps "$net $count"
}
result supply_pins $faults "on TopMetal1 ([join $straps {, }] shapes)"

# FINAL DEF
# The die, the rows and the ports of the layout that the abstract was written from
set def_unit 1000.0
set die {}
set def_rows {}
set ports {}
set input [open $::env(CHECK_DEF)]
set section 0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set def_unit [expr {double($value)}]
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $def_unit}}]
  } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
    lappend def_rows [list [expr {$x / $def_unit}] [expr {$y / $def_unit}] [expr {($x + $count * $step) / $def_unit}]]
  } elseif {[regexp {^PINS } $line]} {
    set section 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$section && [regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $line -> name direction]} {
    if {![string match "* + SPECIAL *" $line]} {
      dict set ports $name $direction
    }
  }
}
close $input

# DIE AND CORE
# The abstract has the final DEF's die, and the DEF's rows span the core that the outline sets, so
# that views of one outline are never checked against another outline's settings and pin table.
set faults {}
set core_text "no rows"
if {[llength $die] != 4} {
  lappend faults "no rectangular DIEAREA in [file tail $::env(CHECK_DEF)]"
} else {
  lassign $die x0 y0 x1 y1
  if {abs(($x1 - $x0) - [um $width]) > 0.001 || abs(($y1 - $y0) - [um $height]) > 0.001} {
    lappend faults [format "abstract of %s x %s um, DEF die of %.2f x %.2f um" [um $width] [um $height] \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
}
if {[llength $def_rows] < 2} {
  lappend faults "[llength $def_rows] rows in [file tail $::env(CHECK_DEF)]"
} else {
  set heights [lsort -real -unique [lmap row $def_rows {lindex $row 1}]]
  set pitch [expr {[lindex $heights 1] - [lindex $heights 0]}]
  set core_width [expr {[tcl::mathfunc::max {*}[lmap row $def_rows {lindex $row 2}]] - \
    [tcl::mathfunc::min {*}[lmap row $def_rows {lindex $row 0}]]}]
  set core_height [expr {[lindex $heights end] + $pitch - [lindex $heights 0]}]
  lassign $::flow(core_size) outline_width outline_height
  set core_text [format "core %.2f x %.2f um" $core_width $core_height]
  if {abs($core_width - $outline_width) > 0.001 || abs($core_height - $outline_height) > 0.001} {
    lappend faults [format "rows span %.2f x %.2f um, the %s outline's core is %.2f x %.2f um" \
      $core_width $core_height $::flow(outline) $outline_width $outline_height]
  }
}
result die $faults "[um $width] x [um $height] um as the final DEF's die, $core_text as the $::flow(outline) outline sets"

# PORTS
# Every port of the final DEF has a pin of the same direction, and every signal pin is a port.
set faults {}
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name has no pin"
  } elseif {[$mterm getIoType] ne $direction} {
    lappend faults "$name is [$mterm getIoType], not $direction"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
    lappend faults "[$mterm getName] is no port of the DEF"
  }
}
result ports $faults "[dict size $ports] signal ports of [file tail $::env(CHECK_DEF)], each with its pin"

# PIN TABLE
# Every signal pin stands where the outline's pin table puts it, on the same layer, and the abstract
# has no signal pin that the table lacks. An outline without a table fails here.
set faults {}
set table {}
set pin_file [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : ""}]
if {$pin_file eq "" || ![file isfile $pin_file]} {
  result pin_table [list "the $::flow(outline) outline has no pin table ('$pin_file')"] ""
  set pin_file ""
} else {
  set input [open $pin_file]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string match "name,*" $line]} {
      continue
    }
    lassign [split $line ,] pin_name direction layer x0 y0 x1 y1
    dict lappend table $pin_name [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  close $input
}
dict for {pin_name rows} $table {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    lappend faults "$pin_name has no pin"
    continue
  }
  set pin_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row $rows {
    if {$row ni $pin_boxes} {
      lassign $row layer x0 y0 x1 y1
      lappend faults "$pin_name lacks its $layer shape at ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
    }
  }
  if {[llength $pin_boxes] != [llength $rows]} {
    lappend faults "$pin_name has [llength $pin_boxes] shapes, not [llength $rows]"
  }
}
if {$pin_file ne ""} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $table [$mterm getName]]} {
      lappend faults "[$mterm getName] is not in [file tail $pin_file]"
    }
  }
  if {![dict size $table]} {
    lappend faults "[file tail $pin_file] has no rows"
  }
  result pin_table $faults "[dict size $table] pins as in [file tail $pin_file]"
}

# SIGNAL PINS
# Sides as the floorplan places them; horizontal pins on the east and west edges, vertical ones on the
# north and south edges.
set rules {
  {tx_*}                                   left   lower
  {adc_* us_* rx_clk}                      right  lower
  {apb_* pclk pclk_rst_n}                  top    any
  {sym_clk sym_rst_n rx_rst_n scan_clk test_mode scan_en scan_in* scan_out*} bottom any
}
set edge_layer [dict create left $::flow(pin_layer_hor) right $::flow(pin_layer_hor) \
  top $::flow(pin_layer_ver) bottom $::flow(pin_layer_ver)]
set faults {}
set count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq $name} {
      lappend boxes [lrange $shape 1 2]
    }
  }
  if {![llength $boxes]} {
    lappend faults "$name has no shape"
    continue
  }
  set rule ""
  foreach {patterns edge half} $rules {
    foreach pattern $patterns {
      if {$rule eq "" && [string match $pattern $name]} {
        set rule [list $edge $half]
      }
    }
  }
  if {$rule eq ""} {
    lappend faults "$name has no rule"
    continue
  }
  lassign $rule edge half
  foreach item $boxes {
    lassign $item layer box
    lassign $box x0 y0 x1 y1
    set side inside
    if {$y0 <= 0} { set side bottom }
    if {$y1 >= $height} { set side top }
    if {$x0 <= 0} { set side left }
    if {$x1 >= $width} { set side right }
    if {$side ne $edge} {
      lappend faults "$name on $side, not $edge"
    } elseif {$half eq "lower" && ($y0 + $y1) / 2 > $height / 2} {
      lappend faults "$name on the upper half of the $edge edge"
    }
    if {[$layer getName] ne [dict get $edge_layer $edge]} {
      lappend faults "$name on [$layer getName], not [dict get $edge_layer $edge]"
    }
  }
}
result signal_pins $faults "$count pins on their sides and layers"

# APB OUTPUTS
# The chip's APB fabric meets the block at one stretch of the north edge, so each APB output, the
# interrupt included, lies within 20 um of another one along the edge.
set beside 20.0
set centres {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![string match apb_* $name] || [$mterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach shape $shapes {
    if {[lindex $shape 0] eq $name} {
      lassign [lindex $shape 2] x0 y0 x1 y1
      dict set centres $name [expr {($x0 + $x1) / 2.0 / $dbu}]
    }
  }
}
set faults {}
dict for {name x} $centres {
  set nearest ""
  dict for {other position} $centres {
    set distance [expr {abs($position - $x)}]
    if {$other ne $name && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $beside} {
    lappend faults [format "%s lies %s um from the nearest APB output" $name \
      [expr {$nearest eq "" ? "far" : [format %.2f $nearest]}]]
  }
}
set span [lsort -real [dict values $centres]]
if {[llength $span] < 2} {
  lappend faults "[llength $span] APB outputs"
  set span {0 0}
}
result apb_outputs $faults [format "%d outputs from x = %.2f to %.2f um, none over %.0f um from the next" \
  [dict size $centres] [lindex $span 0] [lindex $span end] $beside]

puts [format "abstract: %s, %s x %s um" $::env(CHECK_LEF) [um $width] [um $height]]
if {[llength $failed] || $count == 0} {
  puts "CHECK FAIL: [join $failed {, }]"
  exit 1
}
puts "CHECK PASS: LEF abstract"
exit 0
