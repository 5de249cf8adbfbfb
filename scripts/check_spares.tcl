source flow/settings.tcl

set failed {}
proc result {item ok text} {
  if {!$ok} {
    lappend ::failed $item
  }
  puts [format "%-4s %-9s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc stop {text} {
  puts "spares: $text"
  puts "CHECK FAIL: spare cells"
  exit 1
}

# The cells of one group, as the spare module instantiates them
set kit_cells {
  u_tie_high sg13g2_tiehi
  u_tie_low0 sg13g2_tielo
  u_tie_low1 sg13g2_tielo
  u_tie_low2 sg13g2_tielo
  u_tie_low3 sg13g2_tielo
  u_tie_low4 sg13g2_tielo
  u_tie_low5 sg13g2_tielo
  u_tie_low6 sg13g2_tielo
  u_flop0    sg13g2_sdfrbpq_1
  u_flop1    sg13g2_sdfrbpq_1
  u_inv0     sg13g2_inv_1
  u_inv1     sg13g2_inv_1
  u_nand2_0  sg13g2_nand2_1
  u_nand2_1  sg13g2_nand2_1
  u_nor2_0   sg13g2_nor2_1
  u_nor2_1   sg13g2_nor2_1
  u_and2_0   sg13g2_and2_1
  u_and2_1   sg13g2_and2_1
  u_nor2b_0  sg13g2_nor2b_1
  u_nor2b_1  sg13g2_nor2b_1
  u_or2      sg13g2_or2_1
  u_and4     sg13g2_and4_1
  u_nor3     sg13g2_nor3_1
  u_nor4     sg13g2_nor4_1
  u_a21oi    sg13g2_a21oi_1
  u_a21o     sg13g2_a21o_1
  u_o21ai    sg13g2_o21ai_1
  u_a22oi    sg13g2_a22oi_1
  u_mux2     sg13g2_mux2_1
  u_xor2     sg13g2_xor2_1
  u_buf      sg13g2_buf_2
  u_delay    sg13g2_dlygate4sd3_1
}
set tie_limit 8
array set controller {sym u_occ_sym rx u_occ_rx pclk u_pclk_tm}
set near_units {u_apb pclk 3 u_ups_rx rx 1}

# DESIGN
# A synthesized netlist shows the cells and their ties, and a layout adds places, flops and reach.
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_liberty $::env(KIT_LIB_SLOW)
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
set layout [expr {![info exists ::env(CHECK_NETLIST)] || $::env(CHECK_NETLIST) eq ""}]
set design [expr {$layout ? $::env(CHECK_DEF) : $::env(CHECK_NETLIST)}]
if {![file exists $design]} {
  stop "no design at $design"
}
if {$layout} {
  read_def $design
  read_sdc $::env(CHECK_SDC)
} else {
  read_verilog $design
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]
puts $report "design $design"
puts $report "table  $::env(SPARE_TABLE)"

# TABLE
set table $::env(SPARE_TABLE)
if {![file exists $table]} {
  stop "no table at $table"
}
set file [open $table]
set lines [split [string trimright [read $file] \n] \n]
close $file
set groups [dict create]
set table_faults {}
set header 0
set number 0
foreach line $lines {
  incr number
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {$line eq "group,domain,x_um,y_um"} {
    incr header
    continue
  }
  if {![regexp {^(u_spare_([a-z]+)_[0-9]+),([a-z]+),([0-9.]+),([0-9.]+)$} $line -> group prefix domain x y] ||
      $prefix ne $domain || ![info exists controller($domain)] || [dict exists $groups $group]} {
    lappend table_faults "line $number not understood: $line"
    continue
  }
  dict set groups $group [list $domain $x $y]
}
if {$header != 1} {
  lappend table_faults "[expr {$header ? "more than one" : "no"}] header line"
}
result table [expr {[llength $table_faults] == 0 && [dict size $groups] > 0}] \
  "[dict size $groups] groups in $table[expr {[llength $table_faults] ? ", [lindex $table_faults 0]" : ""}]"

# SPARE INSTANCES
set found [dict create]
set stray {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_spare_* $name]} {
    continue
  }
  if {[regexp {^(u_spare_[a-z]+_[0-9]+)\.([a-z0-9_]+)$} $name -> group cell]} {
    dict set found $group $cell $inst
  } else {
    lappend stray $name
  }
}

# GROUPS
# The design must hold exactly the table's groups, and nothing else under a spare name.
set unlisted [lmap group [dict keys $found] {
  if {[dict exists $groups $group]} { continue } else { set group }
}]
set absent [lmap group [dict keys $groups] {
  if {[dict exists $found $group]} { continue } else { set group }
}]
set mismatches {}
foreach group [lsort $unlisted] {
  lappend mismatches "$group not in the table"
}
foreach group [lsort $absent] {
  lappend mismatches "$group not in the design"
}
foreach name $stray {
  lappend mismatches "$name not a group cell"
}
foreach mismatch $mismatches {
  puts $report "group: $mismatch"
}
set text "[dict size $found] groups in the design, [dict size $groups] in the table"
if {[llength $mismatches]} {
  append text ", differences ([llength $mismatches]): [join [lrange $mismatches 0 4] {; }]"
}
result groups [expr {[llength $unlisted] + [llength $absent] + [llength $stray] == 0}] $text

# CELLS AND PLACES
# Each cell by name and type, fixed inside its group's block of rows.
lassign $::flow(spare_block) block_width block_rows
set row_height [expr {$layout ? [[[lindex [$block getRows] 0] getSite] getHeight] : 0}]
set block_height_um [expr {$block_rows * $row_height / double($dbu)}]
set cell_faults {}
set place_faults {}
set cell_count 0
puts $report "\nGROUPS\ngroup            domain  block x0,y0 x1,y1 (um)                  cells x0,y0 x1,y1 (um)                  cells  result"
set cell_lines {}
dict for {group entry} $groups {
  lassign $entry domain x_um y_um
  set x0 [expr {round($x_um * $dbu)}]
  set y0 [expr {round($y_um * $dbu)}]
  set x1 [expr {$x0 + round($block_width * $dbu)}]
  set y1 [expr {$y0 + $block_rows * $row_height}]
  set cells [expr {[dict exists $found $group] ? [dict get $found $group] : {}}]
  set xs {}
  set ys {}
  set count 0
  set faults 0
  foreach {cell master} $kit_cells {
    if {![dict exists $cells $cell]} {
      lappend cell_faults "$group.$cell missing"
      lappend cell_lines [format "%-26s %-20s missing" $group.$cell $master]
      incr faults
      continue
    }
    set inst [dict get $cells $cell]
    set actual [[$inst getMaster] getName]
    set status [$inst getPlacementStatus]
    incr count
    if {$actual ne $master} {
      lappend cell_faults "$group.$cell is $actual, not $master"
      incr faults
    }
    if {!$layout} {
      lappend cell_lines [format "%-26s %-20s" $group.$cell $actual]
      continue
    }
    set bbox [$inst getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
    lappend cell_lines [format "%-26s %-20s %-6s %9.3f %9.3f" $group.$cell $actual $status \
      [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]]
    if {$status ni {FIRM FIXED}} {
      lappend cell_faults "$group.$cell is $status"
      incr faults
    }
    if {[$bbox xMin] < $x0 || [$bbox yMin] < $y0 || [$bbox xMax] > $x1 || [$bbox yMax] > $y1} {
      lappend place_faults [format "%s at (%.3f, %.3f), outside its block" $group.$cell \
        [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}]]
      incr faults
    }
  }
  foreach cell [dict keys $cells] {
    if {![dict exists $kit_cells $cell]} {
      lappend cell_faults "$group.$cell is not a cell of the group"
      incr faults
    }
  }
  incr cell_count $count
  set block_text [format "%.2f,%.2f" $x_um $y_um]
  if {$layout} {
    append block_text [format " %.2f,%.2f" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  set box_text -
  if {[llength $xs]} {
    set box_text [format "%.2f,%.2f %.2f,%.2f" {*}[lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {$value / double($dbu)}}]]
  }
  puts $report [format "%-16s %-7s %-40s %-40s %2d/32  %s" $group $domain $block_text $box_text $count \
    [expr {$faults ? "FAIL" : "PASS"}]]
}
set expected [expr {[dict size $groups] * [dict size $kit_cells]}]
result cells [expr {[llength $cell_faults] == 0 && $cell_count == $expected}] \
  "$cell_count of $expected spare cells by name and type[expr {$layout ? ", FIRM or FIXED" : ""}][expr {[llength $cell_faults] ? ", [llength $cell_faults] faults: [join [lrange $cell_faults 0 2] {; }]" : ""}]"
if {$layout} {
  result places [expr {[llength $place_faults] == 0}] \
    "cells inside their table blocks of $block_width x [format %.2f $block_height_um] um[expr {[llength $place_faults] ? ", [llength $place_faults] outside: [join [lrange $place_faults 0 2] {; }]" : ""}]"
}

# TIE NETS
# At most eight loads a tie cell, all of them pins of its own group.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tie_faults {}
set tie_nets 0
set most_loads 0
puts $report "\nTIE NETS\ntie cell                   net                                loads  result"
dict for {group cells} $found {
  dict for {cell inst} $cells {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else { continue }
    }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      puts $report [format "%-26s %-34s %5d  %s" $group.$cell - 0 PASS]
      continue
    }
    set net [$output getNet]
    set loads [loads_of $net]
    set faults {}
    if {[llength $loads] > $tie_limit} {
      lappend faults "[llength $loads] loads"
    }
    foreach iterm $loads {
      if {![string match $group.* [[$iterm getInst] getName]]} {
        lappend faults "loads [pin_name $iterm]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend faults "reaches port [$bterm getName]"
    }
    foreach fault $faults {
      lappend tie_faults "$group.$cell $fault"
    }
    incr tie_nets
    set most_loads [expr {max($most_loads, [llength $loads])}]
    puts $report [format "%-26s %-34s %5d  %s" $group.$cell [$net getName] [llength $loads] \
      [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]]
  }
}

result ties [expr {[llength $tie_faults] == 0 && $tie_nets > 0}] \
  "$tie_nets spare tie nets, at most $most_loads loads (limit $tie_limit)[expr {[llength $tie_faults] ? ", [llength $tie_faults] faults: [join [lrange $tie_faults 0 2] {; }]" : ""}]"

# PINS
# Every input is held by a tie of its own group, with the flops' reset inactive and their data low, and
# every gate output is open. In the layout the flops' clock and scan pins belong to the tree and chains.
set pin_faults {}
set open_inputs 0
set loaded_outputs 0
dict for {group cells} $found {
  dict for {cell inst} $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      continue
    }
    set flop [expr {[$inst findITerm SCE] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {(!$flop || !$layout) && [$iterm getNet] ne "NULL" &&
            ([llength [loads_of [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
          lappend pin_faults "[pin_name $iterm] is loaded"
          incr loaded_outputs
        }
        continue
      }
      if {![$iterm isInputSignal] || ($flop && $pin eq "CLK") || ($flop && $layout && $pin in {SCE SCD})} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      set wanted sg13g2_tie*
      if {$flop} {
        set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      }
      if {$driver eq "" || ![string match $group.* [[$driver getInst] getName]] ||
          ![string match $wanted [[[$driver getInst] getMaster] getName]]} {
        lappend pin_faults "[pin_name $iterm] is not held by a $wanted of $group"
        incr open_inputs
      }
    }
  }
}
result pins [expr {[llength $pin_faults] == 0}] \
  "$open_inputs inputs not held by their group's ties, $loaded_outputs outputs loaded[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 2] {; }]" : ""}]"

if {!$layout} {
  puts $report "\nCELLS\ncell                       type"
  puts $report [join $cell_lines \n]
  close $report
  puts "spares: netlist $design, report in $::env(SPARE_REPORT)"
  if {[llength $failed]} {
    puts "CHECK FAIL: spare cells, failed [join $failed {, }]"
    exit 1
  }
  puts "CHECK PASS: spare cells"
  exit 0
}

# REGISTERS BY DOMAIN
# A register belongs to the clock that reaches it in functional mode, as the scan stitcher sees it.
set register_faults {}
array set registers {}
set spare_domains [dict create]
foreach {domain pattern} $::flow(scan_domains) {
  set clocks [get_clocks -quiet $pattern]
  if {[llength $clocks] == 0} {
    lappend register_faults "no clock matches $pattern"
  }
  set seen [dict create]
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[string match u_spare_* $name]} {
        dict lappend spare_domains $name $domain
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        lappend register_faults "register $name not in the layout"
        continue
      }
      set box [$inst getBBox]
      lappend registers($domain) [list $name [lindex [split $name .] 0] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}

# SPARE FLOPS
# On their domain's clock straight from its controller, with no register clock gate on the way, scan
# enable on scan_en, and scan data from a chain.
set scan_nets [dict create]
set scan_port [$block findBTerm scan_en]
set queue [expr {$scan_port eq "NULL" ? {} : [list [list [$scan_port getNet] 0]]}]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $scan_nets [$net getName]]} {
    continue
  }
  dict set scan_nets [$net getName] $inverted
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend queue [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
}

# Walks back through buffers and inverters to the first other driver, as {pin ITERM}, {port NAME} or a fault
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return open
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [expr {[llength $ports] ? [list port [lindex $ports 0]] : "undriven"}]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return unresolved
}

set flop_faults {}
set flop_count 0
puts $report "\nSPARE FLOPS\nflop                       domain  clock from                       scan enable  scan data from                           result"
dict for {group cells} $found {
  if {![dict exists $groups $group]} {
    continue
  }
  set domain [lindex [dict get $groups $group] 0]
  dict for {cell inst} $cells {
    if {[$inst findITerm SCE] eq "NULL"} {
      continue
    }
    incr flop_count
    set name $group.$cell
    set faults {}

    set domains [expr {[dict exists $spare_domains $name] ? [dict get $spare_domains $name] : {}}]
    if {$domains ne [list $domain]} {
      lappend faults "clocked by the {$domains} domains"
    }
    lassign [source_of [[$inst findITerm CLK] getNet]] kind clock_source
    if {$kind eq "pin"} {
      set clock_name [[$clock_source getInst] getName]
      if {![string match $controller($domain).* $clock_name]} {
        lappend faults "clock from $clock_name"
      }
    } else {
      set clock_name "$kind $clock_source"
      lappend faults "clock from $clock_name"
    }

    set enable [[$inst findITerm SCE] getNet]
    set enable_text [expr {$enable eq "NULL" || ![dict exists $scan_nets [$enable getName]] ? "no" :
      ([dict get $scan_nets [$enable getName]] ? "inverted" : "yes")}]
    if {$enable_text ne "yes"} {
      lappend faults "scan enable not on scan_en"
    }

    lassign [source_of [[$inst findITerm SCD] getNet]] kind data_source
    if {$kind eq "pin"} {
      set data_name [pin_name $data_source]
      if {[string match sg13g2_tie* [[[$data_source getInst] getMaster] getName]]} {
        lappend faults "scan data tied"
      }
    } elseif {$kind eq "port"} {
      set data_name "port $data_source"
    } else {
      set data_name $kind
      lappend faults "scan data $kind"
    }

    foreach fault $faults {
      lappend flop_faults "$name $fault"
    }
    puts $report [format "%-26s %-7s %-32s %-12s %-40s %s" $name $domain $clock_name $enable_text $data_name \
      [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]]
  }
}
result flops [expr {[llength $flop_faults] == 0 && $flop_count == 2 * [dict size $groups]}] \
  "$flop_count spare flops on their domain's clock from its controller, on scan_en and on a chain[expr {[llength $flop_faults] ? ", [llength $flop_faults] faults: [join [lrange $flop_faults 0 2] {; }]" : ""}]"

# REACH
# Manhattan distance from a register's centre to the centre of a group's block
set reach $::flow(spare_reach)
set centres [dict create]
dict for {group entry} $groups {
  lassign $entry domain x_um y_um
  dict set centres $group [list $domain [expr {$x_um + $block_width / 2.0}] [expr {$y_um + $block_height_um / 2.0}]]
}

set uncovered {}
set units [dict create]
set near [dict create]
foreach {domain pattern} $::flow(scan_domains) {
  if {![info exists registers($domain)]} {
    lappend register_faults "no $domain registers"
    continue
  }
  foreach register $registers($domain) {
    lassign $register name unit x y
    set nearest inf
    dict for {group centre} $centres {
      lassign $centre group_domain group_x group_y
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance <= $reach} {
        dict set near $unit * $group 1
        if {$group_domain eq $domain} {
          dict set near $unit $domain $group 1
        }
      }
      if {$group_domain eq $domain && $distance < $nearest} {
        set nearest $distance
      }
    }
    dict lappend units $unit,$domain $nearest
    if {$nearest > $reach} {
      lappend uncovered [list $name $domain $nearest]
    }
  }
}

# Spare flops on the domain and gate types within reach of each unit's registers
puts $report "\nUNITS\nunit                   domain  registers  out_of_reach  nearest_max_um  groups  spare_flops"
dict for {key distances} $units {
  lassign [split $key ,] unit domain
  set in_reach [expr {[dict exists $near $unit $domain] ? [dict keys [dict get $near $unit $domain]] : {}}]
  set flops 0
  foreach group $in_reach {
    dict for {cell inst} [expr {[dict exists $found $group] ? [dict get $found $group] : {}}] {
      if {[$inst findITerm SCE] ne "NULL"} {
        incr flops
      }
    }
  }
  set out [llength [lmap distance $distances {if {$distance > $reach} { set distance } else { continue }}]]
  puts $report [format "%-22s %-7s %9d  %12d  %14.1f  %6d  %11d" $unit $domain [llength $distances] $out \
    [tcl::mathfunc::max {*}$distances] [llength $in_reach] $flops]
}
puts $report "\nGATE TYPES WITHIN REACH\nunit                   groups  types"
foreach unit [lsort [dict keys $near]] {
  set types [dict create]
  set in_reach [dict keys [dict get $near $unit *]]
  foreach group $in_reach {
    if {![dict exists $found $group]} {
      continue
    }
    dict for {cell inst} [dict get $found $group] {
      set master [string range [[$inst getMaster] getName] 7 end]
      if {![string match tie* $master] && [$inst findITerm SCE] eq "NULL"} {
        dict incr types $master
      }
    }
  }
  puts $report [format "%-22s %6d  %s" $unit [llength $in_reach] \
    [join [lmap {type count} [lsort -stride 2 -index 0 $types] {string cat $type " " $count}] {, }]]
}

puts $report "\nREGISTERS OUT OF REACH\nregister                                                 domain  nearest_um"
foreach entry $uncovered {
  puts $report [format "%-56s %-7s %10.1f" {*}$entry]
}
set register_count 0
foreach {domain pattern} $::flow(scan_domains) {
  if {[info exists registers($domain)]} {
    incr register_count [llength $registers($domain)]
  }
}
result reach [expr {[llength $uncovered] == 0 && [llength $register_faults] == 0 && $register_count > 0}] \
  "[expr {$register_count - [llength $uncovered]}] of $register_count registers with a group on their clock within $reach um[expr {[llength $register_faults] ? ", [llength $register_faults] faults: [join [lrange $register_faults 0 2] {; }]" : ""}]"
dict for {key distances} $units {
  set out [lmap distance $distances {if {$distance > $reach} { set distance } else { continue }}]
  if {[llength $out]} {
    lassign [split $key ,] unit domain
    puts [format "spares: out of reach: %s, %d of its %s registers, nearest %s group up to %.1f um away" \
      $unit [llength $out] $domain $domain [tcl::mathfunc::max {*}$out]]
  }
}

# UNITS THAT NEED SEVERAL GROUPS
# Counted from the median of the unit's registers on the domain
foreach {unit domain minimum} $near_units {
  set xs {}
  set ys {}
  foreach register [expr {[info exists registers($domain)] ? $registers($domain) : {}}] {
    if {[lindex $register 1] eq $unit} {
      lappend xs [lindex $register 2]
      lappend ys [lindex $register 3]
    }
  }
  if {[llength $xs] == 0} {
    result $unit 0 "no $domain registers in $unit"
    continue
  }
  set median {}
  foreach values [list [lsort -real $xs] [lsort -real $ys]] {
    set middle [expr {[llength $values] / 2}]
    lappend median [expr {[llength $values] % 2 ? [lindex $values $middle] :
      ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
  }
  lassign $median median_x median_y
  set close {}
  dict for {group centre} $centres {
    lassign $centre group_domain group_x group_y
    if {$group_domain eq $domain && abs($median_x - $group_x) + abs($median_y - $group_y) <= $reach} {
      lappend close $group
    }
  }
  result $unit [expr {[llength $close] >= $minimum}] [format "%d %s groups within %g um of the median (%.1f, %.1f) of its %d %s registers, at least %d: %s" \
    [llength $close] $domain $reach $median_x $median_y [llength $xs] $domain $minimum [join $close {, }]]
}

# CELLS
puts $report "\nCELLS\ncell                       type                 status        x_um      y_um"
foreach line $cell_lines {
  puts $report $line
}
close $report

puts "spares: layout $design, report in $::env(SPARE_REPORT)"
if {[llength $failed]} {
  puts "CHECK FAIL: spare cells, failed [join $failed {, }]"
  exit 1
}
puts "CHECK PASS: spare cells"
exit 0
