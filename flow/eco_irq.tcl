source flow/setup.tcl
source flow/timing.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]

proc lib_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_irq: no cell $name"
  }
  return $master
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_irq: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc plain {name} {
  string map {\\ ""} $name
}

# RELEASE STATE
# What every cell and net looked like before the change, so that only new cells move and only nets
# whose pins changed lose their wires.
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
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set release_masters [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set release_masters $name [[$inst getMaster] getName]
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set registers [regsub {\$_.*$} [plain $name] ""] $inst
  }
}
set signatures_before [net_signatures]

# NEW REGISTERS
# The registers of the resynthesized RTL that the release lacks. The function of each is written out
# below, and the sign-off equivalence proof compares the result with that netlist.
set netlist [read [set channel [open $::env(ECO_NETLIST)]]]
close $channel
set new_registers [dict create]
foreach {line master name} [regexp -all -inline -line {^\s*(sg13g2_\w*df\w*)\s+\\?(\S+)\s+\($} $netlist] {
  set base [regsub {\$_.*$} $name ""]
  if {![dict exists $registers $base]} {
    dict set new_registers $base $name
  }
}
set expected {u_apb.irq_enable[0] u_apb.irq_enable[1] u_apb.irq_enable[2] u_apb.irq_enable[3] u_apb.irq_q}
if {[lsort [dict keys $new_registers]] ne [lsort $expected]} {
  error "eco_irq: new registers [dict keys $new_registers], expected $expected"
}
puts "eco_irq: new registers [dict values $new_registers]"

proc release_register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_irq: no register $name in the release database"
  }
  return [dict get $::registers $name]
}

# Each input port drives one buffer next to its pin, whose output the logic reads.
proc port_signal {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_irq: no port $port"
  }
  set net [$bterm getNet]
  set buffers [$net getITerms]
  if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[[lindex $buffers 0] getInst] getMaster] getName]]} {
    error "eco_irq: port $port has no single buffer"
  }
  return [pin_net [[lindex $buffers 0] getInst] X]
}

# NETS AND CELLS
set new_cells {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco_irq: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Inputs are given as pin and net pairs. The output gets a new net, named after the cell with the
# suffix _out unless a name is given, since a netlist cannot give a cell and a net one name.
proc add_cell {name master inputs {output_name ""}} {
  set inst [odb::dbInst_create [ord::get_db_block] [lib_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco_irq: cell $name exists"
  }
  lappend ::new_cells $inst
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      error "eco_irq: $master has no input $pin"
    }
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [new_net [expr {$output_name eq "" ? "${name}_out" : $output_name}]]
    }
  }
  return $inst
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_irq: [$inst getName] has no output"
}

# The gate takes over the register's D pin, and the net that drove it becomes the gate's input OLD.
proc patch_data_pin {register gate master inputs} {
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  set cell [add_cell $gate $master [string map [list OLD $old] $inputs]]
  $iterm connect [output_of $cell]
  return $cell
}

# Synthesis can keep a register inverted, as it does a register that resets to 1 on a flop that resets
# to 0. The number of inverters between a register and its output port tells which.
proc inverted_at_port {register port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inverted 0
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "eco_irq: $port is not driven by [$register getName]"
    }
    set inst [$source getInst]
    if {$inst eq $register} {
      return $inverted
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      error "eco_irq: $port is driven through $master"
    }
    set net [pin_net $inst A]
  }
}

foreach signal {psel penable pwrite pstrb[0] pwdata[0] pwdata[1] pwdata[2] pwdata[3]} {
  set apb($signal) [port_signal apb_$signal]
}
for {set bit 2} {$bit < 12} {incr bit} {
  set address($bit) [port_signal apb_paddr\[$bit\]]
}
set pslverr_register [release_register u_apb.pslverr_q]
set pslverr_inverted [inverted_at_port $pslverr_register apb_pslverr]
foreach bit {0 1 2 3 8 9} {
  if {[inverted_at_port [release_register u_apb.prdata_q\[$bit\]] apb_prdata\[$bit\]]} {
    error "eco_irq: u_apb.prdata_q\[$bit\] is stored inverted"
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set flag($bit) [pin_net [release_register u_apb.status_flag\[$bit\]] Q]
}
set flop_master [[[release_register u_apb.status_flag\[0\]] getMaster] getName]

# ADDRESS DECODE
# IRQ_EN is word 0x00F and ID word 0x000 of apb_paddr[11:2].
set high_a [add_cell eco_irq_high_a sg13g2_nor3_1 [list A $address(6) B $address(7) C $address(8)]]
set high_b [add_cell eco_irq_high_b sg13g2_nor3_1 [list A $address(9) B $address(10) C $address(11)]]
set high_zero [add_cell eco_irq_high_zero sg13g2_and2_1 [list A [output_of $high_a] B [output_of $high_b]]]
set low_ones [add_cell eco_irq_low_ones sg13g2_and4_1 \
  [list A $address(2) B $address(3) C $address(4) D $address(5)]]
set low_zero [add_cell eco_irq_low_zero sg13g2_nor4_1 \
  [list A $address(2) B $address(3) C $address(4) D $address(5)]]
set at_irq_en [add_cell eco_irq_at_irq_en sg13g2_and2_1 [list A [output_of $high_zero] B [output_of $low_ones]]]
set at_id [add_cell eco_irq_at_id sg13g2_and2_1 [list A [output_of $high_zero] B [output_of $low_zero]]]

# SETUP PHASE AND WRITE STROBE
set setup [add_cell eco_irq_setup sg13g2_nor2b_1 [list A $apb(penable) B_N $apb(psel)]]
set read_setup [add_cell eco_irq_read_setup sg13g2_nor2b_1 [list A $apb(pwrite) B_N [output_of $setup]]]
set read_irq_en [add_cell eco_irq_read_irq_en sg13g2_and2_1 \
  [list A [output_of $read_setup] B [output_of $at_irq_en]]]
set read_id [add_cell eco_irq_read_id sg13g2_and2_1 [list A [output_of $read_setup] B [output_of $at_id]]]
set setup_irq_en [add_cell eco_irq_setup_irq_en sg13g2_and2_1 \
  [list A [output_of $setup] B [output_of $at_irq_en]]]
set access [add_cell eco_irq_write_access sg13g2_and4_1 \
  [list A $apb(psel) B $apb(penable) C $apb(pwrite) D $apb(pstrb\[0\])]]
set access_irq_en [add_cell eco_irq_write_at sg13g2_and2_1 [list A [output_of $access] B [output_of $at_irq_en]]]
if {$pslverr_inverted} {
  set write_irq_en [add_cell eco_irq_write sg13g2_and2_1 \
    [list A [pin_net $pslverr_register Q] B [output_of $access_irq_en]]]
} else {
  set write_irq_en [add_cell eco_irq_write sg13g2_nor2b_1 \
    [list A [pin_net $pslverr_register Q] B_N [output_of $access_irq_en]]]
}

# IRQ_EN AND THE REQUEST REGISTER
set new_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set register [dict get $new_registers u_apb.irq_enable\[$bit\]]
  set enable($bit) [add_cell [string map {[ \\[ ] \\]} $register] $flop_master {} \
    [string map {[ \\[ ] \\]} u_apb.irq_enable\[$bit\]]]
  lappend new_flops $enable($bit)
}
for {set bit 0} {$bit < 4} {incr bit} {
  set hold [add_cell eco_irq_enable_mux_$bit sg13g2_mux2_1 \
    [list A0 [output_of $enable($bit)] A1 $apb(pwdata\[$bit\]) S [output_of $write_irq_en]]]
  [$enable($bit) findITerm D] connect [output_of $hold]
}
set pair_low [add_cell eco_irq_pair_low sg13g2_a22oi_1 \
  [list A1 $flag(0) A2 [output_of $enable(0)] B1 $flag(1) B2 [output_of $enable(1)]]]
set pair_high [add_cell eco_irq_pair_high sg13g2_a22oi_1 \
  [list A1 $flag(2) A2 [output_of $enable(2)] B1 $flag(3) B2 [output_of $enable(3)]]]
set request [add_cell eco_irq_request sg13g2_nand2_1 [list A [output_of $pair_low] B [output_of $pair_high]]]
set irq_register [add_cell [dict get $new_registers u_apb.irq_q] $flop_master [list D [output_of $request]] \
  u_apb.irq_q]
lappend new_flops $irq_register

# READ PATH
# Bits 3:0 read IRQ_EN at its address, and ID's version field goes from 0x01 to 0x02. A read of either
# word found the old read data 0 in those bits (bit 8 of ID apart), so each bit's old next state is
# ORed with, or cleared by, the term of its new word. IRQ_EN was an unmapped word, so its setup phase
# no longer raises the error.
for {set bit 0} {$bit < 4} {incr bit} {
  patch_data_pin [release_register u_apb.prdata_q\[$bit\]] eco_irq_read_bit_$bit sg13g2_a21o_1 \
    [list A1 [output_of $read_irq_en] A2 [output_of $enable($bit)] B1 OLD]
}
patch_data_pin [release_register u_apb.prdata_q\[8\]] eco_irq_read_version_0 sg13g2_nor2b_1 \
  [list A [output_of $read_id] B_N OLD]
patch_data_pin [release_register u_apb.prdata_q\[9\]] eco_irq_read_version_1 sg13g2_or2_1 \
  [list A [output_of $read_id] B OLD]
if {$pslverr_inverted} {
  patch_data_pin $pslverr_register eco_irq_known sg13g2_or2_1 [list A [output_of $setup_irq_en] B OLD]
} else {
  patch_data_pin $pslverr_register eco_irq_known sg13g2_nor2b_1 [list A [output_of $setup_irq_en] B_N OLD]
}
puts "eco_irq: u_apb.pslverr_q is stored [expr {$pslverr_inverted ? {inverted} : {as is}}]"

# OUTPUT PORT
# A free slot on the pin grid next to an APB pin on the north edge, on their layer, nearest to the
# flags that the request reads.
set die [$block getDieArea]
set apb_pins {}
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        lappend taken [$box xMin]
        if {[string match apb_* [$bterm getName]]} {
          lappend apb_pins [list [$box xMin] [$box xMax] [$box yMin] [[$box getTechLayer] getName]]
        }
      }
    }
  }
}
set apb_pins [lsort -integer -index 0 $apb_pins]
set pitch 0
foreach left [lrange $apb_pins 0 end-1] right [lrange $apb_pins 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 0]}]
  if {$pitch == 0 || $gap < $pitch} {
    set pitch $gap
  }
}
set flag_centre {0 0}
for {set bit 0} {$bit < 4} {incr bit} {
  set location [[release_register u_apb.status_flag\[$bit\]] getLocation]
  set flag_centre [list [expr {[lindex $flag_centre 0] + [lindex $location 0] / 4}] \
    [expr {[lindex $flag_centre 1] + [lindex $location 1] / 4}]]
}
set slot ""
foreach pin $apb_pins {
  foreach side {-1 1} {
    set x [expr {[lindex $pin 0] + $side * $pitch}]
    if {$x in $taken} {
      continue
    }
    if {$slot eq "" || abs($x - [lindex $flag_centre 0]) < abs([lindex $slot 0] - [lindex $flag_centre 0])} {
      set slot [list $x [expr {$x + [lindex $pin 1] - [lindex $pin 0]}] [lindex $pin 2] [lindex $pin 3]]
    }
  }
}
if {$slot eq ""} {
  error "eco_irq: no free slot beside the APB pins"
}
set irq_port_net [new_net apb_irq]
set irq_port [odb::dbBTerm_create $irq_port_net apb_irq]
$irq_port setIoType OUTPUT
$irq_port setSigType SIGNAL
set irq_pin [odb::dbBPin_create $irq_port]
lassign $slot x_min x_max y_min layer
odb::dbBox_create $irq_pin [$tech findLayer $layer] $x_min $y_min $x_max [$die yMax]
$irq_pin setPlacementStatus PLACED
set port_buffer [odb::dbInst_create $block [lib_master sg13g2_buf_1] output_apb_irq]
lappend new_cells $port_buffer
[$port_buffer findITerm A] connect [output_of $irq_register]
[$port_buffer findITerm X] connect $irq_port_net
puts [format "eco_irq: apb_irq on %s at x %.2f um of the north edge" $layer [expr {($x_min + $x_max) / 2.0 / $units}]]

# PLACEMENT
# Each new cell starts at the mean place of the pins and ports that it connects to, first of the release
# alone and then of the new cells too, and is then legalized in a free site beside them while every
# release cell stays where it is.
proc neighbour_places {inst places} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $places $cell]} {
        lappend found [dict get $places $cell]
      } elseif {[$cell isPlaced]} {
        lappend found [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

# The port's buffer starts at its pin, as the release's port buffers stand.
set pin_box [$irq_port getBBox]
set anchors [dict create $port_buffer [list [$pin_box xMin] [expr {[$pin_box yMin] - 5 * $units}]]]
set places $anchors
for {set round 0} {$round < 6} {incr round} {
  set next $anchors
  foreach inst $new_cells {
    if {[dict exists $anchors $inst]} {
      continue
    }
    set found [neighbour_places $inst [expr {$round == 0 ? $anchors : $places}]]
    if {[llength $found] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $found {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    dict set next $inst [list [expr {$x / [llength $found]}] [expr {$y / [llength $found]}]]
  }
  set places $next
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "eco_irq: no place for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

# Fill cells leave while the new cells are legalized. Those that no new cell overlaps come back with
# their names, and new fill closes the gaps.
proc legalize {cells} {
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::flow(fill_cells)} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rows [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master location orient status
    lassign $location x y
    set width [[lib_master $master] getWidth]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block [lib_master $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    }
  }
  filler_placement $::flow(fill_cells)
  puts "eco_irq: [llength $cells] cells legalized, [expr {[llength $fillers] - $restored}] fill cells gave way"
}

set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer) -clock $::flow(clock_min_layer)-$::flow(max_layer)
foreach {layer adjustment} $::flow(layer_adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
legalize $new_cells

# CLOCK
# The pclk tree from the output of its test-mode switch. A leaf drives registers only, a node drives
# tree buffers, and either is full at the cluster size of the tree.
proc tree_cells {root} {
  set leaves {}
  set nodes {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
        incr buffers
        lappend queue [pin_net $inst X]
      }
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match clkbuf_* [[$source getInst] getName]]} {
      continue
    }
    if {$buffers == 0} {
      lappend leaves [$source getInst]
    } else {
      lappend nodes [$source getInst]
    }
  }
  return [list $leaves $nodes]
}

set clock_root [pin_net [$block findInst u_pclk_tm.u_tree_or.u_cell] X]
lassign [tree_cells $clock_root] leaves nodes
set reach [expr {round($::flow(cts_diameter) * $units)}]
set spare [dict create]
foreach leaf $leaves {
  dict set spare $leaf [expr {$::flow(cts_cluster) - [loads [pin_net $leaf X]]}]
}
set assigned [dict create]
foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    set gap [distance [$leaf getLocation] [$flop getLocation]]
    if {[dict get $spare $leaf] > 0 && $gap <= $reach && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $leaf $gap]
    }
  }
  if {$best eq ""} {
    break
  }
  dict set assigned $flop [lindex $best 0]
  dict incr spare [lindex $best 0] -1
}

# Where the leaves within reach cannot take every new register, one new leaf takes them all, from the
# node with spare fanout nearest to them, so that the release leaves keep their loads.
set new_leaf ""
if {[dict size $assigned] < [llength $new_flops]} {
  set centre {0 0}
  foreach flop $new_flops {
    set centre [list [expr {[lindex $centre 0] + [lindex [$flop getLocation] 0] / [llength $new_flops]}] \
      [expr {[lindex $centre 1] + [lindex [$flop getLocation] 1] / [llength $new_flops]}]]
  }
  set parent ""
  foreach node $nodes {
    set gap [distance [$node getLocation] $centre]
    if {[loads [pin_net $node X]] < $::flow(cts_cluster) && ($parent eq "" || $gap < [lindex $parent 1])} {
      set parent [list $node $gap]
    }
  }
  if {$parent eq ""} {
    error "eco_irq: no pclk tree node with spare fanout"
  }
  set parent [lindex $parent 0]
  set nearest [lindex [lsort -command {apply {{a b} {
    expr {[distance [$a getLocation] $::centre] - [distance [$b getLocation] $::centre]}}}} $leaves] 0]
  set new_leaf [odb::dbInst_create $block [$nearest getMaster] clkbuf_leaf_irq]
  lappend new_cells $new_leaf
  [$new_leaf findITerm A] connect [pin_net $parent X]
  set leaf_net [odb::dbNet_create $block clknet_leaf_irq]
  $leaf_net setSigType CLOCK
  [$new_leaf findITerm X] connect $leaf_net
  $new_leaf setLocation {*}$centre
  $new_leaf setPlacementStatus PLACED
  set assigned [dict create]
  foreach flop $new_flops {
    dict set assigned $flop $new_leaf
  }
  puts "eco_irq: new leaf clkbuf_leaf_irq ([[$nearest getMaster] getName]) from [$parent getName]"
}
foreach flop $new_flops {
  [$flop findITerm CLK] connect [pin_net [dict get $assigned $flop] X]
  puts "eco_irq: [$flop getName] clocked by [[dict get $assigned $flop] getName]"
}

# RESET AND SCAN ENABLE
# Each new register takes the nearest copy of the pclk reset and of scan_en that has spare fanout.
# A copy of the reset counts only if it comes from the same source as the STATUS flags' reset.
proc source_of {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [lindex [$net getBTerms] 0]
    }
    set inst [$source getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $source
    }
    set net [pin_net $inst A]
  }
}

proc nearest_copy {pin place nets} {
  set best ""
  foreach net $nets {
    set source [driver $net]
    if {$source eq "NULL" || [loads $net] >= $::fanout_limit} {
      continue
    }
    set gap [distance [[$source getInst] getLocation] $place]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "eco_irq: no copy with spare fanout for $pin"
  }
  return [lindex $best 0]
}

set fanout_limit $::flow(scan_en_fanout)
set reset_source [source_of [pin_net [release_register u_apb.status_flag\[0\]] RESET_B]]
set reset_nets {}
set enable_nets {}
dict for {name register} $registers {
  set reset_pin [$register findITerm RESET_B]
  if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL" && [$reset_pin getNet] ni $reset_nets && \
      [source_of [$reset_pin getNet]] eq $reset_source} {
    lappend reset_nets [$reset_pin getNet]
  }
  set enable_pin [$register findITerm SCE]
  if {$enable_pin ne "NULL" && [$enable_pin getNet] ne "NULL" && [$enable_pin getNet] ni $enable_nets} {
    lappend enable_nets [$enable_pin getNet]
  }
}
foreach flop $new_flops {
  [$flop findITerm RESET_B] connect [nearest_copy RESET_B [$flop getLocation] $reset_nets]
  [$flop findITerm SCE] connect [nearest_copy SCE [$flop getLocation] $enable_nets]
}

# SCAN CHAIN
# The pclk chain ends at the scan_out port whose last register is clocked from the pclk tree. The new
# registers join it there, nearest first, and the last of them drives what that register drove.
set pclk_nets [list $clock_root]
foreach buffer [concat $leaves $nodes] {
  lappend pclk_nets [pin_net $buffer X]
}
set chain_end ""
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set sink ""
  set net [$bterm getNet]
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      if {[pin_net $inst CLK] in $pclk_nets} {
        set chain_end [list $inst $sink [$bterm getName]]
      }
      break
    }
    set sink [$inst findITerm A]
    set net [pin_net $inst A]
  }
}
if {$chain_end eq "" || [lindex $chain_end 1] eq ""} {
  error "eco_irq: no scan chain ends on a pclk register through a buffer"
}
lassign $chain_end last_register chain_sink scan_port
set order {}
set left $new_flops
set from [$last_register getLocation]
while {[llength $left] > 0} {
  set next [lindex [lsort -command {apply {{a b} {
    expr {[distance [$a getLocation] $::from] - [distance [$b getLocation] $::from]}}}} $left] 0]
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set from [$next getLocation]
}
set previous $last_register
foreach flop $order {
  [$flop findITerm SCD] connect [pin_net $previous Q]
  set previous $flop
}
$chain_sink disconnect
$chain_sink connect [pin_net $previous Q]
puts "eco_irq: $scan_port chain continues after [$last_register getName] through [join [lmap f $order {$f getName}] {, }]"

if {$new_leaf ne ""} {
  legalize [list $new_leaf]
}

# ROUTING
# Only nets whose pins changed, and new nets, lose their wires and are routed again.
proc route_changed {stage} {
  set after [net_signatures]
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $after $name]} {
      continue
    }
    if {![dict exists $::signatures $name] || [dict get $::signatures $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  global_route -end_incremental
  global_connect
  check_placement
  detailed_route -output_drc $::build/reports/${stage}_drc.rpt -verbose 0
  check_antennas -report_file $::build/reports/${stage}_antennas.rpt
  set ::signatures $after
  foreach name $rerouted {
    dict set ::rerouted $name 1
  }
  puts "eco_irq: $stage: [llength $rerouted] nets routed again"
}

set signatures $signatures_before
set rerouted [dict create]
route_changed 7_irq_route

# TIMING
# Every mode at both corners, on extracted wires
set ::clock_tree_built 1
define_mode_scenes
set_wire_values
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_scenes 7_irq_routed

# LOCAL REPAIR
# Only the nets that the change made or rerouted may take buffers, and no release cell may change size.
# Slew and load keep 20% of each limit in hand, as in the release's last round.
foreach inst [$block getInsts] {
  if {[dict exists $release_masters [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
set before_repair [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.03 -skip_cell_moves
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release_masters [$inst getName]] && $inst ni $new_cells && \
      [[$inst getMaster] getName] ni $::flow(fill_cells)} {
    lappend repair_cells $inst
  }
}
puts "eco_irq: local repair added [llength $repair_cells] cells"
if {[llength $repair_cells] > 0} {
  legalize $repair_cells
  route_changed 7_irq_repair
} else {
  global_route -end_incremental
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# RESULT
extract_parasitics -for_timing -ext_model_file $rules
report_scenes 7_irq
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_irq_electrical.rpt
foreach scene [get_scenes *_*] {
  foreach delay {max min} {
    lassign [scene_slacks [get_name $scene] $delay] worst total
    if {$worst ne "none" && $worst < 0} {
      puts [format "eco_irq: left after the round: %s %s %.3f ns" [get_name $scene] $delay $worst]
    }
  }
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $::flow(fill_cells)} {
    continue
  }
  if {![dict exists $release_masters $name]} {
    incr added
  } elseif {[dict get $release_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco_irq: $added cells added, $resized resized, [dict size $rerouted] nets routed again"
write_stage 7_irq
