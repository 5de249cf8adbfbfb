# SYNTHESIS
set ::flow(threads)            8
set ::flow(dont_use)           {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FLOORPLAN
# The outline's own figures (core, utilization target, bands, regions, pin and spare tables) come from
# flow/outlines/OUTLINE.tcl below.
set ::flow(aspect)             1.4      ;# width over height
set ::flow(cell_area_plan)     550000   ;# um2, sizes the core while synthesis gives less
set ::flow(place_growth)       0.065    ;# cell area that placement adds to the scan netlist
set ::flow(die_margin)         10.0     ;# die edge to core edge
set ::flow(keepout)            160.0    ;# north-east corner, square
set ::flow(macro_halo)         12.0
set ::flow(edge_gap)           20.0     ;# pin-free margin at macros and corners
set ::flow(controller_box)     40.0     ;# region that draws each clock controller

# ROUTING LAYERS
set ::flow(min_layer)          Metal2
set ::flow(max_layer)          Metal5
set ::flow(clock_min_layer)    Metal4   ;# clock trees on the two upper signal layers
set ::flow(pin_layer_hor)      Metal3
set ::flow(pin_layer_ver)      Metal2

# POWER GRID
set ::flow(rail_width)         0.44
set ::flow(tm1_width)          4.0
set ::flow(tm1_pitch)          80.0
set ::flow(m5_width)           2.0
set ::flow(m5_pitch)           20.0

# PLACEMENT
set ::flow(seed)               1
set ::flow(layer_adjust)       {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# CLOCK TREE
set ::flow(cts_buffers)        {sg13g2_buf_8 sg13g2_buf_16}
set ::flow(cts_cluster)        8
set ::flow(cts_distance)       600      ;# um between tree cells, on Metal4 and Metal5
set ::flow(hold_margin)        0.1
set ::flow(cts_skew)           0.30     ;# ns; behind the clock gates the tree reads 0.2 ns more skew than it builds
set ::flow(cts_diameter)       60.0     ;# um, largest span of a leaf cluster
set ::flow(clock_sink_slew)    0.12     ;# ns, slow corner, reported after the ECO round

# SPARE CELLS
set ::flow(spare_reach)        200.0    ;# um, Manhattan, from a register to a group on its clock
set ::flow(spare_aim)          185.0    ;# um, the table's reach, less than the target for the block's own size
set ::flow(spare_block)        {40.32 3}   ;# um wide, rows high
set ::flow(spare_grid)         20.0     ;# um between candidate places
set ::flow(spare_pin_band)     30.0     ;# um from a macro's pin edge kept free of groups

# SCAN
set ::flow(scan_chains)        8
set ::flow(scan_domains)       {sym sym_clk* rx rx_clk* pclk pclk*}
set ::flow(scan_exclude)       {u_occ_sym.* u_occ_rx.* u_pclk_tm.* *.u_first}

# ROUTING
set ::flow(fill_cells)         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::flow(scan_en_buffer)     sg13g2_buf_4
set ::flow(scan_en_fanout)     8

# OUTLINE
# The block has two outlines: the one fixed at release 1.0's RTL freeze (released) and the compact
# derivative of release 4.0 (compact). The flow variable OUTLINE chooses one; make sets it for every
# stage and check, and a script run by hand without it reads the released outline.
set ::flow(outline) [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "released"}]
set outline_file [file join [file dirname [info script]] outlines $::flow(outline).tcl]
if {![file exists $outline_file]} {
  error "settings: no outline $::flow(outline) (flow/outlines/ has [lmap f [glob -tails -directory [file dirname $outline_file] *.tcl] {file rootname $f}])"
}
source $outline_file
foreach key {utilization core_size corridor queue_gap channel_share north_share pclk_region pin_table spare_table
             place_density spare_margin setup_margin rx_reset_place} {
  if {![info exists ::flow($key)]} {
    error "settings: $outline_file sets no ::flow($key)"
  }
}

# A layout made to choose the spare groups' places leaves the groups to the placer (make spare-table).
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) eq "placer"} {
  set ::flow(spare_table) ""
}
