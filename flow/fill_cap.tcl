source flow/setup.tcl
read_stage 7_fill

# FILL CAPACITANCE BY LAYER
# The filled database with the fill of the layers in FILL_CAP_LAYERS (comma-separated, or none) drawn as
# VSS wires and every other fill shape removed, extracted with sign-off's rules file, and written as SPEF
# with the list of clock nets. scripts/fill_cap.py compares the nets' capacitance between such runs.
set block [ord::get_db_block]
set layers [split $::env(FILL_CAP_LAYERS) ,]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set grounded 0
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  if {[$layer getName] in $layers} {
    set rect [$fill getRect]
    set x1 [$rect xMax]
    if {([$rect xMax] - [$rect xMin]) % 2 && ([$rect yMax] - [$rect yMin]) % 2} {
      incr x1 -1
    }
    odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] $x1 [$rect yMax] NONE
    incr grounded
  }
  odb::dbFill_destroy $fill
}
puts "fill_cap: $grounded fill shapes on $::env(FILL_CAP_LAYERS) drawn as VSS wires"
set out $::env(FILL_CAP_OUT)
set channel [open $out.clocks w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out.spef
