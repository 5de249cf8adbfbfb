source flow/setup.tcl
source flow/timing.tcl
set stage $::env(ECO_STAGE)
read_db $::env(ECO_START)
set block [ord::get_db_block]

# FILL
# A filled start loses its fill on the layers that the change may route on, and every fill obstruction;
# the fill stage draws both again on the trial's routed database. TopMetal1's fill stays.
set fill_removed 0
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::flow(max_layer)] getRoutingLevel]} {
    odb::dbFill_destroy $fill
    incr fill_removed
  }
}
set obstructions_removed 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction isFillObstruction]} {
    odb::dbObstruction_destroy $obstruction
    incr obstructions_removed
  }
}
puts "eco_metal: $fill_removed fill shapes on Metal1 to $::flow(max_layer) and $obstructions_removed fill obstructions removed"

# The library's fanout limit, which binds tie nets too
set fanout_limit 8

proc refuse {message} {
  error "eco_metal: refused: $message"
}

proc plain {name} {
  string map {\\ ""} $name
}

proc spare {inst} {
  string match u_spare_* [$inst getName]
}

proc group_of {inst} {
  lindex [split [$inst getName] .] 0
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# START STATE
# Every cell with its master and place, fill included, and every net with its pins, so that the result
# can be compared and only the nets whose pins changed lose their wires.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set cells_before [cell_states]
set nets_before [net_signatures]
puts "eco_metal: [file tail $::env(ECO_START)] holds [dict size $cells_before] cells"

# Names are given as the netlist writes them, without the escapes of the database. A register may be
# named without the suffix that synthesis adds to its instance ($_DFF_PN0_ and the like).
set names [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict lappend names $name $inst
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> short]} {
    dict lappend names $short $inst
  }
}

proc find_inst {name} {
  global names
  if {![dict exists $names $name] || [llength [dict get $names $name]] != 1} {
    refuse "no single instance $name"
  }
  return [dict get $names $name]
}

proc find_iterm {text} {
  if {![regexp {^(.+)/([A-Za-z0-9_]+)$} $text -> inst_name pin]} {
    refuse "$text is not INSTANCE/PIN"
  }
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    refuse "$text: [[$inst getMaster] getName] has no pin $pin"
  }
  return $iterm
}

# A signal's copies are the nets that it reaches through buffers and delay cells alone. The net of a port
# counts only where the port drives no buffer, since the logic reads the buffer.
proc copies {source} {
  global block
  if {[string first / $source] < 0} {
    set bterm [$block findBTerm $source]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      refuse "no input port $source"
    }
    set net [$bterm getNet]
  } else {
    set net [[find_iterm $source] getNet]
    if {$net eq "NULL"} {
      refuse "$source is not connected"
    }
  }
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  set inside {}
  foreach net $found {
    if {[llength [$net getBTerms]] == 0} {
      lappend inside $net
    }
  }
  return [expr {[llength $inside] > 0 ? $inside : $found}]
}

# Of the nets given, the one with room for another load that passes nearest to the pin
proc nearest {iterm nets} {
  global added fanout_limit
  set place [[$iterm getInst] getLocation]
  set best ""
  foreach net $nets {
    set taken [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
    if {[loads $net] + $taken >= $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set gap [distance [[$other getInst] getLocation] $place]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap]
      }
    }
  }
  if {$best eq ""} {
    refuse "[pin_name $iterm]: no net with fewer than $fanout_limit loads among [llength $nets]"
  }
  dict incr added [lindex $best 0]
  return [lindex $best 0]
}

# A cut pin is tied by its own group's tie cells where they have room, else by the nearest group's.
proc tie_net {iterm level} {
  global block
  set inst [$iterm getInst]
  set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set ties {}
  foreach tie [$block getInsts] {
    if {[spare $tie] && [[$tie getMaster] getName] eq $master} {
      set gap [expr {[group_of $tie] eq [group_of $inst] ? -1 : [distance [$tie getLocation] [$inst getLocation]]}]
      lappend ties [list $tie $gap]
    }
  }
  foreach candidate [lsort -integer -index 1 $ties] {
    set tie [lindex $candidate 0]
    set net [[$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] getNet]
    if {$net ne "NULL" && [catch {nearest $iterm [list $net]} chosen] == 0} {
      return $chosen
    }
  }
  refuse "[pin_name $iterm]: no $level tie with room"
}

# CHANGE LIST
# One row a pin: change, INSTANCE/PIN, net. A change is connect (a spare input), drive (a spare output
# onto a new net), move (an existing load to another net) or tie (low or high). A net is new:NAME,
# pin:INSTANCE/PIN (the net on that pin at the start), or signal:PORT or signal:INSTANCE/PIN (the
# nearest copy of that signal with room).
set rows {}
set channel [open $::env(ECO_CHANGE)]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq "change,pin,net"} {
    continue
  }
  set fields [lmap field [split $line ,] {string trim $field}]
  if {[llength $fields] != 3} {
    refuse "line $line_number: $line"
  }
  lappend rows [list $line_number {*}$fields]
}
close $channel
puts "eco_metal: [llength $rows] rows in $::env(ECO_CHANGE)"

set added [dict create]
set drivers [dict create]
set changes {}
set seen [dict create]
foreach row $rows {
  lassign $row line_number change pin_text net_text
  set iterm [find_iterm $pin_text]
  set inst [$iterm getInst]
  set where "line $line_number, $change [pin_name $iterm]"
  if {[dict exists $seen $iterm]} {
    refuse "$where: the pin has a row already, at line [dict get $seen $iterm]"
  }
  dict set seen $iterm $line_number

  # Rules of a metal-only change
  if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} {
    refuse "$where: clock and scan pins stay as they are"
  }
  switch -- $change {
    connect -
    tie {
      if {![spare $inst] || ![$iterm isInputSignal]} {
        refuse "$where: not a spare input, and the input of any other cell changes only as a moved load"
      }
    }
    drive {
      if {![spare $inst] || ![$iterm isOutputSignal]} {
        refuse "$where: only a spare output drives a new net"
      }
    }
    move {
      if {[spare $inst] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        refuse "$where: a moved load is a connected input of a cell that is not a spare"
      }
    }
    default {
      refuse "$where: no change $change"
    }
  }

  # Net
  if {$change eq "tie"} {
    if {$net_text ni {low high}} {
      refuse "$where: a tie is low or high"
    }
    lappend changes [list $iterm tie $net_text]
    continue
  }
  if {![regexp {^(new|pin|signal):(.+)$} $net_text -> kind name]} {
    refuse "$where: no net $net_text"
  }
  if {$change eq "drive" && $kind ne "new"} {
    refuse "$where: a spare output drives a new net only"
  }
  switch -- $kind {
    new {
      if {[$block findNet $name] ne "NULL"} {
        refuse "$where: net $name exists"
      }
      if {$change eq "drive"} {
        if {[dict exists $drivers $name]} {
          refuse "$where: $name has a driver already"
        }
        dict set drivers $name $iterm
      }
      lappend changes [list $iterm new $name]
    }
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        refuse "$where: $name is not connected"
      }
      dict incr added $net
      lappend changes [list $iterm net $net]
    }
    signal {
      lappend changes [list $iterm net [nearest $iterm [copies $name]]]
    }
  }
}
foreach change $changes {
  lassign $change iterm kind name
  if {$kind eq "new" && ![dict exists $drivers $name]} {
    refuse "[pin_name $iterm]: new net $name has no driver"
  }
}

# EDITS
# Spare cells and their tie nets are dont_touch, which forbids any edit, so the mark comes off what the
# change touches and goes back after routing.
set held {}
proc release {object} {
  global held
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set created [dict create]
set dangling {}
foreach change $changes {
  lassign $change iterm kind name
  release [$iterm getInst]
  release [$iterm getNet]
  if {$kind eq "tie"} {
    set net [tie_net $iterm $name]
  } elseif {$kind eq "new"} {
    if {![dict exists $created $name]} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      dict set created $name $net
    }
    set net [dict get $created $name]
  } else {
    set net $name
  }
  release $net
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net

  if {$old ne "NULL" && $old ni $dangling} {
    lappend dangling $old
  }
}

# Synthesis gave every spare output a net of its own, which nothing reads. Those left without pins go.
foreach net $dangling {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set held [lsearch -all -inline -not -exact $held $net]
    odb::dbNet_destroy $net
  }
}

# CHECKS
# No spare input is left open, no tie drives more than the limit, and no net that gained loads passes it.
set open {}
foreach inst [$block getInsts] {
  if {![spare $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [driver [$iterm getNet]] eq "NULL")} {
      lappend open [pin_name $iterm]
    }
  }
}
if {[llength $open] > 0} {
  refuse "spare inputs left open: [join $open {, }]"
}

foreach inst [$block getInsts] {
  if {[spare $inst] && [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > $fanout_limit} {
        refuse "[plain [$inst getName]] would drive [loads [$iterm getNet]] pins, more than $fanout_limit"
      }
    }
  }
}

set nets_after [net_signatures]
set changed_nets {}
dict for {name pins} $nets_after {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
    continue
  }
  lappend changed_nets $name
  set before [expr {[dict exists $nets_before $name] ? [llength [dict get $nets_before $name]] : 0}]
  set net [$block findNet $name]
  if {[llength $pins] > $before && [loads $net] > $fanout_limit} {
    refuse "net $name would drive [loads $net] pins, more than $fanout_limit"
  }
  if {[driver $net] eq "NULL" && [loads $net] > 0} {
    refuse "pins cut from their driver and not tied again: [join $pins {, }]"
  }
}
puts "eco_metal: [llength $changes] pins changed, [llength $changed_nets] nets to route again"

# ROUTING
# Only the changed nets lose their wires. Antennas are repaired by metal bridges alone, since a diode or
# a repeater would be a new cell.
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 0
set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
if {$antennas > 0} {
  puts "eco_metal: $antennas antenna violations, repaired by metal bridges"
  repair_antennas -jumper_only
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 0
  set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
}
foreach object $held {
  $object setDoNotTouch 1
}

# CELLS AFTER ROUTING
set cells_after [cell_states]
set differences {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend differences "[plain $name] added ([lindex $state 0])"
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend differences "[plain $name] changed from [dict get $cells_before $name] to $state"
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend differences "[plain $name] removed"
  }
}

# TIMING
# Every scene on extracted wires, and in func the worst setup and hold path into each register pin that
# the change reconnected
set ::clock_tree_built 1
define_mode_scenes
set_wire_values
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
report_scenes $stage

set register_pins {}
foreach change $changes {
  lassign $change iterm kind
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend register_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
}
set report $build/reports/${stage}_changed_paths.rpt
file delete $report
foreach scene {func_slow func_fast} {
  foreach delay {max min} {
    set channel [open $report a]
    puts $channel "$scene, [expr {$delay eq "max" ? "setup" : "hold"}]"
    close $channel
    report_checks -to $register_pins -scenes $scene -path_delay $delay -format end -endpoint_path_count 1 \
      -group_path_count [llength $register_pins] >> $report
  }
}

# RESULT
set channel [open $build/reports/${stage}_nets.txt w]
puts $channel [join [lsort $changed_nets] \n]
close $channel
write_stage $stage

set violations 0
if {[file exists $build/reports/${stage}_drc.rpt]} {
  set channel [open $build/reports/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco_metal: [llength $changed_nets] nets routed again, $violations routing violations, $antennas antenna violations"
if {[llength $differences] > 0} {
  error "eco_metal: cells differ from the start: [join [lrange $differences 0 19] {; }]"
}
if {$violations > 0 || $antennas > 0} {
  error "eco_metal: the change is not routed clean"
}
