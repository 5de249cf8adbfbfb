source flow/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# The AND2 that decodes a read of TRIAL goes to a new cell on the site of the nearest fill cell wide
# enough, and the spare is tied again as the release had it. The spare is the one that drives trial_read,
# so that the script follows each outline's change list.
set spare ""
set read_net [$block findNet trial_read]
if {$read_net ne "NULL"} {
  foreach iterm [$read_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set spare [$iterm getInst]
    }
  }
}
if {$spare eq "" || [[$spare getMaster] getName] ne "sg13g2_and2_1"} {
  error "added_cell: no spare AND2 drives trial_read in $::env(ECO_START)"
}
set group [lindex [split [$spare getName] .] 0]
set master [$db findMaster sg13g2_and2_1]
set place [$spare getLocation]
set best ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $::flow(fill_cells) && [[$inst getMaster] getWidth] >= [$master getWidth]} {
    set gap [expr {abs([lindex [$inst getLocation] 0] - [lindex $place 0]) + \
      abs([lindex [$inst getLocation] 1] - [lindex $place 1])}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
}
set filler [lindex $best 0]
set filler_name [$filler getName]
set location [$filler getLocation]
set orient [$filler getOrient]
odb::dbInst_destroy $filler

set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
global_route -start_incremental

set cell [odb::dbInst_create $block $master trial_read_and2]
$cell setOrient $orient
$cell setLocation {*}$location
$cell setPlacementStatus PLACED

$spare setDoNotTouch 0
set nets {}
foreach pin {A B X} {
  set net [[$spare findITerm $pin] getNet]
  $net setDoNotTouch 0
  [$spare findITerm $pin] disconnect
  [$cell findITerm $pin] connect $net
  lappend nets $net
}
set low [[[$block findInst $group.u_tie_low1] findITerm L_LO] getNet]
set high [[[$block findInst $group.u_tie_high] findITerm L_HI] getNet]
foreach {pin net} [list A $low B $high] {
  $net setDoNotTouch 0
  [$spare findITerm $pin] connect $net
  lappend nets $net
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $::flow(fill_cells)
detailed_route -verbose 0
puts "added_cell: trial_read_and2 at [$cell getLocation] in place of $filler_name"
write_def $build/added.def
