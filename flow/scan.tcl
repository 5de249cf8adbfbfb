# Flops that scan replaces, with their scan twins
array set ::scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The clock controllers' own flops must keep counting while the chains shift, and a synchronizer's
# first stage would make its chain end on a metastable flop, so both stay plain.
proc scan_excluded {name} {
  foreach pattern $::flow(scan_exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists ::scan_twin($master)] && ![scan_excluded [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Area that the swap will add, for sizing the core before it happens
proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [scan_candidates] {
    set plain [$inst getMaster]
    set twin [$db findMaster $::scan_twin([$plain getName])]
    set growth [expr {$growth + double([$twin getWidth]) * [$twin getHeight] -
                      double([$plain getWidth]) * [$plain getHeight]}]
  }
  return [expr {$growth / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

# SWAP
# Each candidate is replaced by its scan twin under the same name and on the same nets. SCE goes to
# scan_en, and SCD stays open until the chains are stitched after global placement.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set count 0
  foreach inst [scan_candidates] {
    set twin [replace_master $inst [$db findMaster $::scan_twin([[$inst getMaster] getName])]]
    [$twin findITerm SCE] connect $scan_en
    incr count
  }
  puts "scan: $count flops swapped"
  connect_gate_test_enables $scan_en
  connect_spare_scan_enables $scan_en
  return $count
}

# SPARE FLOPS
# They are scan flops in the RTL, with SCE tied low. Joined to scan_en they shift with their domain's
# chains, so a spare that a change takes into use stays scanned.
proc connect_spare_scan_enables {scan_en} {
  release_spare_flops
  set count 0
  foreach inst [spare_flops] {
    set test [$inst findITerm SCE]
    $test disconnect
    $test connect $scan_en
    incr count
  }
  hold_spares
  puts "scan: $count spare flops with SCE on scan_en"
}

# CLOCK GATES
# The RTL ties the test enable of every register clock gate low, and it goes to scan_en here, so that
# shift clocks every register. The controllers' own gates make the test clocking and keep theirs.
proc connect_gate_test_enables {scan_en} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [scan_excluded [$inst getName]]} {
      continue
    }
    set test [$inst findITerm SCE]
    $test disconnect
    $test connect $scan_en
    incr count
  }
  puts "scan: $count clock gate test enables on scan_en"
}

# STITCH
# Flops are grouped by the clock that reaches them in functional mode, the chains of each domain are
# sized within one flop of each other, and each chain is ordered by a walk through its flops' places.
proc scan_flops_by_domain {} {
  set block [ord::get_db_block]
  set result {}
  foreach {domain pattern} $::flow(scan_domains) {
    set flops {}
    foreach clock [get_clocks -quiet $pattern] {
      foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCE] ne "NULL" && [lsearch -exact $flops $inst] < 0} {
          lappend flops $inst
        }
      }
    }
    dict set result $domain $flops
  }
  return $result
}

proc chains_per_domain {domains total} {
  set count 0
  dict for {domain flops} $domains {
    incr count [llength $flops]
  }
  set result {}
  set left $total
  set names [dict keys $domains]
  foreach domain $names {
    set size [llength [dict get $domains $domain]]
    set share [expr {max(1, int(round(double($total) * $size / $count)))}]
    dict set result $domain $share
  }
  set sum [tcl::mathop::+ {*}[dict values $result]]
  while {$sum > $total} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $result] 0]
    dict incr result $largest -1
    incr sum -1
  }
  while {$sum < $total} {
    set largest [lindex $names 0]
    foreach domain $names {
      if {[llength [dict get $domains $domain]] / double([dict get $result $domain]) >
          [llength [dict get $domains $largest]] / double([dict get $result $largest])} {
        set largest $domain
      }
    }
    dict incr result $largest 1
    incr sum
  }
  return $result
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are cut into bands of equal count along the longer side of their spread, and each band is
# walked in a serpentine so that neighbours on a chain are neighbours on the die.
proc order_chain {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_location $inst]]
  }
  set points [lsort -integer -index 2 $points]
  set rows [expr {max(1, int(sqrt([llength $points] / 16.0)))}]
  set per_row [expr {int(ceil(double([llength $points]) / $rows))}]
  set result {}
  for {set row 0} {$row < $rows} {incr row} {
    set band [lrange $points [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    if {$row % 2} {
      set band [lsort -integer -decreasing -index 1 $band]
    } else {
      set band [lsort -integer -index 1 $band]
    }
    foreach point $band {
      lappend result [lindex $point 0]
    }
  }
  return $result
}

proc split_by_location {flops parts} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_location $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set result {}
  set count [llength $points]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members {}
    foreach point [lrange $points $first $last] {
      lappend members [lindex $point 0]
    }
    lappend result $members
  }
  return $result
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_domain]
  set count 0
  dict for {domain flops} $domains {
    incr count [llength $flops]
  }
  if {$count == 0} {
    puts "scan: no scan flops, nothing stitched"
    return {}
  }
  set shares [chains_per_domain $domains $::flow(scan_chains)]
  set chain 0
  set report {}
  dict for {domain flops} $domains {
    foreach members [split_by_location $flops [dict get $shares $domain]] {
      set ordered [order_chain $members]
      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $ordered {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
          [$inst findITerm Q] connect $previous
        }
      }
      connect_chain_output $chain "scan_out\[$chain\]" $previous
      lappend report [list $chain $domain [llength $ordered]]
      incr chain
    }
  }
  return $report
}

# The output port is tied low in the RTL, and synthesis may use the port's net as the constant for
# other pins too, such as the clock gates' test enables. The port therefore leaves that net for a
# new one, driven by a buffer beside the chain's last flop, and the old net is renamed and loses its
# driver only if nothing else reads it.
proc remove_idle_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach driver $drivers {
    set sources {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach source $sources {
      remove_idle_net $source
    }
  }
  odb::dbNet_destroy $net
}

proc connect_chain_output {chain name last_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    $old rename "scan_out_constant_$chain"
    remove_idle_net $old
  }
  # The new net takes the port's name: a netlist written from the layout joins nets and ports by
  # name, and an old net of that name would merge the constant with the chain.
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] \
    "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $net
  set first [lindex [$last_net getITerms] 0]
  $buffer setLocation {*}[inst_location [$first getInst]]
  $buffer setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# Loads are split in halves along their wider spread until each group fits the fanout limit, and
# each group gets a buffer at its centre. The buffers are then grouped the same way, up to the port.
proc iterm_location {iterm} {
  return [inst_location [$iterm getInst]]
}

proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {int(ceil([llength $points] / double($size)))}]
  set half [expr {$size * ($groups / 2)}]
  return [concat [split_groups [lrange $points 0 $half-1] $size] \
                 [split_groups [lrange $points $half end] $size]]
}

# Buffers that synthesis or earlier repair put on scan_en go first, and their loads return to the
# port's net, so the tree is built from the whole set of loads.
proc flatten_buffer_tree {root} {
  set nets [list $root]
  set buffers {}
  set leaves {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [$inst findITerm X]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [$out getNet] ne "NULL" &&
          [llength [[$out getNet] getBTerms]] == 0} {
        lappend buffers $inst
        lappend nets [$out getNet]
      } elseif {$index > 0} {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  return [llength $buffers]
}

proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::flow(scan_en_buffer)]
  set root [port_net scan_en]
  set removed [flatten_buffer_tree $root]
  set loads [lmap iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  puts "scan: scan_en has [llength $loads] loads after $removed earlier buffers went"
  set level 0
  set count 0
  while {[llength $loads] > $::flow(scan_en_fanout)} {
    set points [lmap iterm $loads {list $iterm {*}[iterm_location $iterm]}]
    set next {}
    set index 0
    foreach group [split_groups $points $::flow(scan_en_fanout)] {
      set name "scan_en_tree_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr index
      incr count
    }
    set loads $next
    incr level
  }
  return $count
}
