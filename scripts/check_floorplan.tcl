# Holds a placed DEF and the flow's settings to the floorplan and scan targets of the specification.
# The DEF is named by CHECK_DEF and the kit's views by KIT_LEFS. A failing item that signoff/pending lists as
# floorplan_ITEM is printed as OPEN and does not fail the run.

source flow/settings.tcl
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set verdict {}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {item ok text} {
  if {$ok} {
    set ::verdict($item) PASS
  } else {
    set ::verdict($item) FAIL
  }
  puts [format "%-4s %-22s %s" $::verdict($item) $item $text]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [$die xMax]
set die_y [$die yMax]
set keepout [expr {round($::flow(keepout) * $dbu)}]
set keepout_box [list [expr {$die_x - $keepout}] [expr {$die_y - $keepout}] $die_x $die_y]

# MACROS
proc macro_of {unit} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set expected {
  u_bank0 R0 u_bank1 R0 u_coef R0 u_xdl R0
  u_bank2 MX u_bank3 MX u_txh MX u_adcq MX u_usq MX
}
set faults {}
foreach {unit orientation} $expected {
  set inst [macro_of $unit]
  if {$inst eq ""} {
    lappend faults "$unit missing"
    continue
  }
  set macro($unit) [box_list [$inst getBBox]]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$unit is [$inst getOrient], not $orientation"
  }
}
result macro_orientation [expr {[llength $faults] == 0}] [join $faults "; "]

if {[llength [array names macro]] == 9} {
  set faults {}
  set halo [expr {round(($::flow(macro_halo) + 1) * $dbu)}]
  lassign $macro(u_bank0) b0x0 b0y0 b0x1 b0y1
  lassign $macro(u_bank1) b1x0 b1y0 b1x1 b1y1
  lassign $macro(u_bank2) b2x0 b2y0 b2x1 b2y1
  lassign $macro(u_bank3) b3x0 b3y0 b3x1 b3y1
  if {$b0y0 != $b1y0 || $b2y0 != $b3y0 || $b2y1 >= $b0y0} {
    lappend faults "bank rows are not two rows around one channel"
  }
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set corridor [um [expr {[lindex $macro($east) 0] - [lindex $macro($west) 2]}]]
    if {abs($corridor - $::flow(corridor)) > 5} {
      lappend faults [format "corridor between %s and %s is %.1f um" $west $east $corridor]
    }
  }
  foreach unit {u_coef u_xdl} {
    if {[$core yMax] - [lindex $macro($unit) 3] > $halo} {
      lappend faults "$unit is not on the north edge"
    }
  }
  foreach unit {u_txh u_adcq u_usq} {
    if {[lindex $macro($unit) 1] - [$core yMin] > $halo} {
      lappend faults "$unit is not on the south edge"
    }
  }
  if {[lindex $macro(u_txh) 0] - [$core xMin] > $halo} {
    lappend faults "u_txh is not at the west end"
  }
  foreach unit {u_adcq u_usq} {
    if {[lindex $macro($unit) 0] < $die_x / 2} {
      lappend faults "$unit is not in the east half"
    }
  }
  result macro_positions [expr {[llength $faults] == 0}] [join $faults "; "]
}

# UTILISATION
# Cells (fill aside) and macros over the core less the part of the keep-out inside it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match "*fill*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_box [box_list $core]
set inside_x [expr {max(0, [$core xMax] - [lindex $keepout_box 0])}]
set inside_y [expr {max(0, [$core yMax] - [lindex $keepout_box 1])}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - [um $inside_x] * [um $inside_y]}]
set utilisation [expr {($cell_area + $macro_area) / $free_area}]
result utilisation [expr {abs($utilisation - $::flow(utilization)) <= 0.01}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2; target %.1f%%)" \
    [expr {100 * $utilisation}] $cell_area $macro_area $free_area [expr {100 * $::flow(utilization)}]]

set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $::flow(aspect)) <= 0.05}] [format "core %.1f x %.1f um, %.2f:1" \
  [um [$core dx]] [um [$core dy]] $aspect]

# KEEP-OUT
set faults {}
foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $keepout_box]} {
    lappend faults "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $keepout_box]} {
    lappend faults "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_list $sbox] $keepout_box]} {
        lappend faults "supply shape of [$net getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [overlaps [box_list $wire_box] $keepout_box]} {
      lappend faults "wire of [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_box [box_list $box]
      lassign $pin_box x0 y0 x1 y1
      if {($y1 >= $die_y && $x1 > [lindex $keepout_box 0]) || ($x1 >= $die_x && $y1 > [lindex $keepout_box 1])} {
        lappend faults "pin [$bterm getName]"
      }
    }
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[box_list $box] eq $keepout_box} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch $blocked [$layer getName]] < 0} {
    lappend faults "no obstruction on [$layer getName]"
  }
}
set blockage_found 0
foreach blockage [$block getBlockages] {
  if {[overlaps [box_list [$blockage getBBox]] $keepout_box]} {
    set blockage_found 1
  }
}
if {!$blockage_found} {
  lappend faults "no placement blockage"
}
result keepout [expr {[llength $faults] == 0}] [join [lrange $faults 0 9] "; "]

# PINS
proc pin_side {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return [list none 0 0 ""]
  }
  set box [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side inside
  if {[$box yMin] <= 0} { set side bottom }
  if {[$box yMax] >= $::die_y} { set side top }
  if {[$box xMin] <= 0} { set side left }
  if {[$box xMax] >= $::die_x} { set side right }
  return [list $side $x $y [[$box getTechLayer] getName]]
}

set rules {
  {tx_*}                                   left   lower
  {adc_* us_* rx_clk}                      right  lower
  {apb_* pclk pclk_rst_n}                  top    any
  {sym_clk sym_rst_n rx_rst_n scan_clk test_mode scan_en scan_in* scan_out*} bottom any
}
set faults {}
set layers {}
set min_index [[[ord::get_db_tech] findLayer $::flow(min_layer)] getRoutingLevel]
set max_index [[[ord::get_db_tech] findLayer $::flow(max_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_side $bterm] side x y layer
  set placed 0
  foreach {patterns edge half} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set placed 1
        if {$side ne $edge || ($half eq "lower" && $y > $die_y / 2)} {
          lappend faults "$name on $side"
        }
      }
    }
  }
  if {!$placed} {
    lappend faults "$name has no rule"
  }
  if {$layer ne ""} {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level < $min_index || $level > $max_index} {
      lappend faults "$name on $layer"
    }
  }
}
lassign [pin_side [$block findBTerm sym_clk]] side x y layer
if {abs($x - $die_x / 2) > 0.1 * $die_x} {
  lappend faults [format "sym_clk at %.0f um, not near the middle" [um $x]]
}
result pin_sides [expr {[llength $faults] == 0}] [join [lrange $faults 0 9] "; "]

# ROUTING AND SUPPLY LAYERS
set faults {}
if {$::flow(min_layer) ne "Metal2" || $::flow(max_layer) ne "Metal5"} {
  lappend faults "flow routes $::flow(min_layer) to $::flow(max_layer)"
}
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend faults "[$net getName] on TopMetal2"
        break
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [$layer getRoutingLevel]
          if {$level < $min_index - 1 || $level > $max_index} {
            lappend faults "[$net getName] on [$layer getName]"
            break
          }
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set pins {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  if {[llength $pins] == 0 || [llength [lsearch -all -inline -not $pins TopMetal1]]} {
    lappend faults "$net pins on [lsort -unique $pins]"
  }
}
result layers [expr {[llength $faults] == 0}] [join [lrange $faults 0 9] "; "]

# SRAM SUPPLY STRAPS
# Each of an SRAM's Metal4 supply pins must take a Metal5 strap through a via of its own net.
set faults {}
set vias {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  foreach swire [$supply getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {[$sbox getBlockVia] ne "NULL"} {
          lappend vias [list $net [box_list $sbox] [[[$sbox getBlockVia] getBottomLayer] getName]]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    set pin_box [box_list [$iterm getBBox]]
    set found 0
    foreach via $vias {
      lassign $via via_net via_box bottom
      if {$via_net eq $net && $bottom eq "Metal4" && [overlaps $via_box $pin_box]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend faults "[$inst getName]/[$mterm getName]"
    }
  }
}
result sram_straps [expr {[llength $faults] == 0 && [llength $vias] > 0}] [join [lrange $faults 0 9] "; "]

source scripts/check_chains.tcl

# VERDICT
set listed {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^(floorplan_\S+)} $line -> key]} {
      lappend listed $key
    }
  }
  close $file
}
set failed {}
foreach item [lsort [array names verdict]] {
  if {$verdict($item) eq "FAIL"} {
    if {[lsearch -exact $listed floorplan_$item] >= 0} {
      puts "OPEN $item (listed in signoff/pending)"
    } else {
      lappend failed $item
    }
  } elseif {[lsearch -exact $listed floorplan_$item] >= 0} {
    puts "note: floorplan_$item is listed in signoff/pending but passes"
  }
}
if {[llength $failed]} {
  puts "CHECK FAIL: [join $failed {, }]"
  exit 1
}
puts "CHECK PASS"
exit 0
