source flow/setup.tcl
source flow/timing.tcl
read_stage 5_route
set ::clock_tree_built 1
define_mode_scenes
set_wire_values

# VIOLATIONS ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc violating_scenes {} {
  set found {}
  foreach scene [get_scenes *_*] {
    set name [get_name $scene]
    foreach delay {max min} {
      lassign [scene_slacks $name $delay] worst total
      if {$worst ne "none" && $worst < 0} {
        lappend found [format "%s %s %.3f ns (total %.2f)" $name [expr {$delay eq "max" ? "setup" : "hold"}] \
          $worst $total]
      }
    }
  }
  return $found
}

# The platform's view of u_coef gives its data outputs a load limit of 6.4e-14 pF, a unit slip that no
# wire meets, so the SRAMs' own pins are left out of the count.
proc report_electrical {stage} {
  set file $::build/reports/${stage}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count 0
  set text [read [set channel [open $file]]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {\(VIOLATED\)$} $line] && ![regexp {^u_\w+\.u_macro/} $line]} {
      incr count
    }
  }
  puts "eco: $stage: $count slew, load or fanout violations on the flow's wires"
  return $count
}

report_scenes 6_eco_before
report_electrical 6_eco_before
foreach line [violating_scenes] {
  puts "eco: violation $line"
}

# A net is rerouted when one of its pins changed cell, place or orientation. Its signature lists them.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# REPAIR ROUND
# Sign-off extracts the slow corner with 12% more capacitance than the flow's rules, which showed
# nine slew and two load misses that the flow did not see, so slew and load keep 20% of each limit
# in hand here. New and resized cells are legalized while the others stay locked, and only the nets
# whose pins changed lose their wires and are routed again. The repairs run in the caller's script.
proc repair_round {stage repairs {moved {}}} {
  set before [net_signatures]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  uplevel #0 $repairs

  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$name in $moved} {
      incr changed
    } elseif {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set after [net_signatures]
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $changed cells added or resized, $rerouted nets to route again"

  global_route -end_incremental
  filler_placement $::flow(fill_cells)
  global_connect
  check_placement
  if {$rerouted > 0} {
    detailed_route -output_drc $::build/reports/${stage}_drc.rpt -verbose 0
    check_antennas -report_file $::build/reports/${stage}_antennas.rpt
  }
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  return [report_electrical $stage]
}

set misses [repair_round 6_eco {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 100 {*}[setup_margin_args]
  repair_timing -hold -hold_margin 0.03
}]

# Setup repair toward a margin rebuffers with small cells, and a new net that detours round the bank
# rows once routed can miss its slew or load limit. Such misses get a second round on the extracted
# wires, with the limits alone.
if {$misses > 0 && $::flow(setup_margin) > 0} {
  set misses [repair_round 6_eco_second {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -hold -hold_margin 0.03
  }]
}

# RX RESET SYNCHRONIZER
# On the compact outline the placer draws u_rx_reset_sync to the rx_rst_n pin, west of u_usq and 223 um from
# the nearest rx spare group, past the 200 um reach. A floorplan box for it gave a placement that missed
# setup by 0.35 ns, so the routed layout moves its three cells over u_usq instead, where they are legalized
# with every other cell locked, and only their nets are routed again.
proc move_cells {names x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach name $names {
    [$block findInst $name] setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  }
}

if {[llength $::flow(rx_reset_place)] == 2} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_rx_reset_sync.* [$inst getName]]} {
      lappend moved [$inst getName]
    }
  }
  set misses [repair_round 6_eco_move [list move_cells $moved {*}$::flow(rx_reset_place)] $moved]
  puts "eco: moved [llength $moved] cells of u_rx_reset_sync to ($::flow(rx_reset_place))"
}

# RESULT
# Sign-off allows 150 ps of slew at a clock pin at the typical corner. The flow has no such limit, so
# the sinks near it are named here.
set slow_sinks {}
foreach pin [get_pins -of_objects [get_nets -quiet clknet_*] -filter "direction == input"] {
  if {[string match clkbuf_* [get_name [get_property $pin instance]]]} {
    continue
  }
  if {[get_property $pin slew_max] > $::flow(clock_sink_slew)} {
    lappend slow_sinks [get_full_name $pin]
  }
}
puts "eco: [llength $slow_sinks] clock sinks with a slew over $::flow(clock_sink_slew) ns: [lrange $slow_sinks 0 9]"
foreach line [violating_scenes] {
  puts "eco: left after the round: $line"
}
report_scenes 6_eco
write_stage 6_eco
