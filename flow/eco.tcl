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

report_scenes 6_eco_before
set violations [violating_scenes]
foreach line $violations {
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

if {[llength $violations] == 0} {
  puts "eco: no setup or hold violation in any scene, so the routed database passes on unchanged"
} else {
  # REPAIR ROUND
  # New and resized cells are legalized while the cells around them stay locked, and only the nets
  # whose pins changed lose their wires and are routed again.
  set before [net_signatures]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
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
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets rerouted"
  global_route -end_incremental
  filler_placement $::flow(fill_cells)
  global_connect
  check_placement
  detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 0
  check_antennas -report_file $build/reports/6_eco_antennas.rpt

  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set violations [violating_scenes]
  foreach line $violations {
    puts "eco: left after the round: $line"
  }
}

report_scenes 6_eco
write_stage 6_eco
