source flow/setup.tcl
read_db $::env(SPARE_LAYOUT)
read_sdc $::env(FLOW_SDC_FUNC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_SITES)
file mkdir $out

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# REGISTERS BY DOMAIN
# A register belongs to the clock that reaches it in functional mode.
set file [open $out/registers.csv w]
puts $file "register,domain,unit,x_um,y_um"
set count 0
foreach {domain pattern} $::flow(scan_domains) {
  foreach clock [get_clocks -quiet $pattern] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set name [get_full_name $cell]
      if {[string match "u_spare_*" $name]} {
        continue
      }
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set unit [lindex [split $name .] 0]
      puts $file [format "%s,%s,%s,%.3f,%.3f" $name $domain $unit \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      incr count
    }
  }
}
close $file

# SPARE GROUPS OF THE NETLIST
# The groups that the RTL instantiates, by domain, which a layout with the groups left to the placer
# holds; a layout built before the spares has none, and the table script then chooses the count.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_spare_([a-z]+)_[0-9]+)\.} [$inst getName] -> group domain]} {
    dict set groups $group $domain
  }
}
set file [open $out/groups.csv w]
puts $file "group,domain"
foreach group [lsort [dict keys $groups]] {
  puts $file "$group,[dict get $groups $group]"
}
close $file
puts "spare sites: [dict size $groups] spare groups in the layout"
if {$count == 0} {
  error "spare sites: no registers found"
}
puts "spare sites: $count registers"

# ROW POINTS
# Where any cell can stand: each row's middle line, sampled at the grid step.
set file [open $out/rows.csv w]
puts $file "x_um,y_um"
set pitch [expr {round($::flow(spare_grid) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
    puts $file [format "%.3f,%.3f" [um $x] [um $y]]
  }
}
close $file

# KEEP-OUT BOXES
# Placement blockages (keep-out, bank corridors), the clock controllers' regions, and each macro's halo with
# a band along its pin edge: south in R0, north in MX.
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set file [open $out/regions.csv w]
puts $file "region,x0_um,y0_um,x1_um,y1_um"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    # A clock controller's region is only large enough for its own cells. The pclk region draws u_apb
    # and leaves room for groups among its registers.
    if {[$region getName] ne "pclk_region"} {
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $file [format "%s,%.3f,%.3f,%.3f,%.3f" [$region getName] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
}
close $file
set halo [expr {round($::flow(macro_halo) * $dbu)}]
set band [expr {round($::flow(spare_pin_band) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $band}]
  } else {
    set y1 [expr {[$box yMax] + $band}]
  }
  lappend keep_out [list $x0 $y0 $x1 $y1]
}

# CANDIDATE PLACES
# A place is the lower left corner of a group's block, on the site and row grid, with every row of the
# block present under its whole width.
lassign $::flow(spare_block) block_width block_rows
set width [expr {round($block_width * $dbu)}]
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set step [expr {round($::flow(spare_grid) * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
set file [open $out/candidates.csv w]
puts $file "x_um,y_um,width_um,height_um"
set candidates 0
for {set index 0} {$index + $block_rows <= [llength $row_ys]} {incr index} {
  set y0 [lindex $row_ys $index]
  set y1 [lindex $row_ys [expr {$index + $block_rows - 1}]]
  set y_top [lindex [lindex [dict get $rows_by_y $y1] 0] 2]
  if {$y1 - $y0 != ($block_rows - 1) * round(3.78 * $dbu)} {
    continue
  }
  if {($index % $block_rows) != 0} {
    continue
  }
  for {set x [$core xMin]} {$x + $width <= [$core xMax]} {incr x $step} {
    set x [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
    set box [list $x $y0 [expr {$x + $width}] $y_top]
    set ok 1
    for {set row $index} {$row < $index + $block_rows} {incr row} {
      set covered 0
      foreach span [dict get $rows_by_y [lindex $row_ys $row]] {
        lassign $span row_x0 row_x1
        if {$row_x0 <= $x && $row_x1 >= $x + $width} {
          set covered 1
        }
      }
      if {!$covered} {
        set ok 0
        break
      }
    }
    foreach other $keep_out {
      if {$ok && [overlaps $box $other]} {
        set ok 0
      }
    }
    if {$ok} {
      puts $file [format "%.3f,%.3f,%.3f,%.3f" [um $x] [um $y0] [um $width] [um [expr {$y_top - $y0}]]]
      incr candidates
    }
  }
}
close $file
puts "spare sites: $candidates candidate places"
