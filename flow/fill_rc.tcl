source flow/setup.tcl
read_stage 7_fill

# FILL-AWARE VIEW
# Every fill shape of the filled database becomes a VSS wire of the same layer and box, which the
# extraction reads as grounded metal, and the fill itself is removed. Written as a DEF for sign-off's
# power and timing checks alone; the layout that is signed off is 7_fill.
set block [ord::get_db_block]
set vss [$block findNet VSS]
if {$vss eq "NULL"} {
  error "fill_rc: no VSS net"
}
set swire [odb::dbSWire_create $vss ROUTED]
set count 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  # A special wire is a centre line and a width, so one side is made even.
  set x1 [$rect xMax]
  if {([$rect xMax] - [$rect xMin]) % 2 && ([$rect yMax] - [$rect yMin]) % 2} {
    incr x1 -1
  }
  odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] $x1 [$rect yMax] NONE
  odb::dbFill_destroy $fill
  incr count
}
if {$count == 0} {
  error "fill_rc: the filled database has no fill"
}
puts "fill_rc: $count fill shapes drawn as VSS wires"
write_def $build/7_fill_rc.def
