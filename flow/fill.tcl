source flow/setup.tcl
read_stage $::env(ROUTED_STAGE)

# FILL
# Runs after routing and the ECO stages. The routed database is read as it is and written again under a
# name of its own, so that final.def stays the routed layout before fill. KLayout draws the fill from the
# routed GDS (scripts/fill.py, with the rules of flow/fill_rules.py): the metal fill comes back here as
# the database's fill, which sign-off's router check and trace read; Activ and GatPoly fill go into the
# GDS alone, in the block's top cell.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fill_dir $build/fill
file mkdir $fill_dir

# CONTEXT FOR THE FILL
# The die, the keep-out (the placement blockage in the die's corner that has obstructions up to
# TopMetal2), the rows' origin and pitch, and every wire and via of the clock nets.
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "fill: no keep-out blockage in the die's north-east corner"
}
set rows [$block getRows]
set row_y {}
foreach row $rows {
  lappend row_y [lindex [$row getOrigin] 1]
}
set row_y [lsort -integer -unique $row_y]
set row_pitch [expr {[lindex $row_y 1] - [lindex $row_y 0]}]

set context [open $fill_dir/context.txt w]
puts $context "dbu $dbu"
puts $context "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $context "keepout $keepout"
puts $context "rows [lindex $row_y 0] $row_pitch [llength $row_y]"
set clock_nets 0
set clock_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  incr clock_nets
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      puts $context "clock $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr clock_shapes
    }
  }
}
close $context
puts [format "fill: context with %d clock nets, %d clock shapes" $clock_nets $clock_shapes]
if {$clock_nets == 0} {
  error "fill: no clock net in the routed database"
}

# DRAW THE FILL
set command [list klayout -b -r scripts/fill.py -rd gds=$build/final.gds -rd context=$fill_dir/context.txt \
  -rd rules=flow/fill_rules.py -rd metal=$fill_dir/metal.txt -rd obstructions=$fill_dir/obstructions.txt \
  -rd front=$fill_dir/front.gds -rd summary=$fill_dir/summary.csv]
puts "fill: [join $command]"
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  error "fill: KLayout stopped: $message"
}

# FILL OBSTRUCTIONS
# Fill obstructions over the keep-out on every filled layer and over the clock nets' keep-away; the
# routing obstructions of the keep-out do not stop fill.
proc read_boxes {file} {
  set boxes {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 5} {
      error "fill: unread line in $file: $line"
    }
    lappend boxes $line
  }
  close $channel
  return $boxes
}

foreach obstruction [$block getObstructions] {
  if {[$obstruction isFillObstruction]} {
    error "fill: the routed database already has fill obstructions"
  }
}
set count 0
foreach line [read_boxes $fill_dir/obstructions.txt] {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill: no layer $name"
  }
  set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  $obstruction setFillObstruction
  incr count
}
puts "fill: $count fill obstructions"

# METAL FILL
# A layer that already holds fill keeps it: after a metal-only ECO only the layers that the change
# routed on lost theirs.
set kept [dict create]
foreach fill [$block getFills] {
  dict incr kept [[$fill getTechLayer] getName]
}
dict for {name number} $kept {
  puts "fill: $name keeps its $number fill shapes"
}
set count 0
set per_layer [dict create]
foreach line [read_boxes $fill_dir/metal.txt] {
  lassign $line name x0 y0 x1 y1
  if {[dict exists $kept $name]} {
    continue
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill: no layer $name"
  }
  odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
  dict incr per_layer $name
  incr count
}
dict for {name number} $per_layer {
  puts "fill: $name $number shapes"
}
puts "fill: $count metal fill shapes in the database"
write_stage 7_fill
