source flow/setup.tcl
read_stage $::env(ROUTED_STAGE)

# SCRATCH FILL
# The platform's own fill rules over the core, as the stock flow applies them, for the density measurement
# before the block's own fill rules were set. Not a stage of the flow. The DEF is written beside final.def,
# since the GDS streaming finds the LEFs relative to the DEF's folder.
density_fill -rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
puts "fill_scratch: [llength [[ord::get_db_block] getFills]] fill shapes"
write_def $build/density_scratch.def
