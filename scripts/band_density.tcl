# Placed cell area over row area in each horizontal band between the macro rows of a DEF (CHECK_DEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BAND EDGES
# Every macro's lower and upper edge splits the core, so each band is a macro row or the room between two.
set core [$block getCoreArea]
set edges [list [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set edges [lsort -integer -unique $edges]

proc overlap {low high from to} {
  return [expr {max(0, min($high, $to) - max($low, $from))}]
}

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}

puts [format "%-22s %10s %12s %12s %8s" band height_um rows_um2 cells_um2 fill]
set total_rows 0.0
set total_cells 0.0
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [overlap $low $high [$box yMin] [$box yMax]]
    if {$dy == 0} {
      continue
    }
    set dx [$box dx]
    foreach other $blockages {
      set cut_y [overlap [$box yMin] [$box yMax] [$other yMin] [$other yMax]]
      if {$cut_y > 0} {
        set dx [expr {$dx - [overlap [$box xMin] [$box xMax] [$other xMin] [$other xMax]]}]
      }
    }
    set rows [expr {$rows + double($dx) * $dy / $dbu / $dbu}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match "*fill*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dy [overlap $low $high [$box yMin] [$box yMax]]
    if {$dy > 0} {
      set cells [expr {$cells + double([$box getDX]) * $dy / $dbu / $dbu}]
    }
  }
  if {$rows > 0} {
    puts [format "%7.1f to %7.1f um %10.1f %12.0f %12.0f %7.1f%%" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] \
      [expr {double($high - $low) / $dbu}] $rows $cells [expr {100 * $cells / $rows}]]
    set total_rows [expr {$total_rows + $rows}]
    set total_cells [expr {$total_cells + $cells}]
  }
}
puts [format "%-22s %10s %12.0f %12.0f %7.1f%%" all "" $total_rows $total_cells [expr {100 * $total_cells / $total_rows}]]
