source flow/setup.tcl
read_stage $::env(ROUTED_STAGE)

# SCRATCH FILL
# The platform's own fill rules over the whole die, for the density measurement before the block's own
# fill rules were set. Not a stage of the flow.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts "fill_scratch: [llength [[ord::get_db_block] getFills]] fill shapes"
write_def $build/density/scratch.def
