# Spare groups: cells for metal-only changes, at fixed places from the committed table

proc spare_table {} {
  set file [open $::flow(spare_table)]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match group,* $line]} {
      continue
    }
    lappend rows [split $line ,]
  }
  close $file
  if {[llength $rows] == 0} {
    error "spares: no groups in $::flow(spare_table)"
  }
  return $rows
}

proc spare_cells {group} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$group.*" [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc all_spare_cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_spare_*.*" [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc spare_flops {} {
  return [lmap inst [all_spare_cells] {
    if {[$inst findITerm SCE] ne "NULL"} { set inst } else { continue }
  }]
}

proc spare_tie_nets {} {
  set result {}
  foreach inst [all_spare_cells] {
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend result [$iterm getNet]
        }
      }
    }
  }
  return $result
}

# DONT TOUCH
# Every spare cell and tie net is held against buffer removal, sizing and repair. The flops are let go
# while scan connects them and while the tree builder moves their clock pins, since the database
# refuses to reconnect a held cell.
proc hold_spares {} {
  foreach inst [all_spare_cells] {
    $inst setDoNotTouch 1
  }
  foreach net [spare_tie_nets] {
    $net setDoNotTouch 1
  }
}

proc release_spare_flops {} {
  foreach inst [spare_flops] {
    $inst setDoNotTouch 0
  }
  foreach net [spare_tie_nets] {
    $net setDoNotTouch 0
  }
}

# PLACES
# Each group fills a block of rows at its table place, widest cells first, each cell in the first row
# of the block that still has room. Cells take their row's orientation and stay fixed.
proc place_spare_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::flow(spare_block) width_um rows
  set width [expr {round($width_um * $dbu)}]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set placed 0
  foreach entry [spare_table] {
    lassign $entry group domain x_um y_um
    set cells [spare_cells $group]
    if {[llength $cells] == 0} {
      error "spares: no cells of $group in the netlist"
    }
    set x0 [expr {round($x_um * $dbu)}]
    set y0 [expr {round($y_um * $dbu)}]
    set height [[[lindex $cells 0] getMaster] getHeight]
    set used [lrepeat $rows 0]
    set sized [lmap inst $cells {list $inst [[$inst getMaster] getWidth]}]
    foreach item [lsort -integer -decreasing -index 1 $sized] {
      lassign $item inst cell_width
      set done 0
      for {set row 0} {$row < $rows && !$done} {incr row} {
        if {[lindex $used $row] + $cell_width <= $width} {
          set y [expr {$y0 + $row * $height}]
          if {![dict exists $row_orient $y]} {
            error "spares: no row at $y for $group"
          }
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation [expr {$x0 + [lindex $used $row]}] $y
          $inst setPlacementStatus FIRM
          lset used $row [expr {[lindex $used $row] + $cell_width}]
          set done 1
        }
      }
      if {!$done} {
        error "spares: $group does not fit its block"
      }
      incr placed
    }
  }
  puts "spares: $placed cells of [llength [spare_table]] groups placed"
}
