# COMPACT OUTLINE
# Release 4.0's derivative in at most 80% of the released die (2,488,914 um2): a core of 346 rows by
# 3,855 sites, 1,850.40 x 1,307.88 um, and a 1,870.56 x 1,330.56 um die (2,488,892 um2). The
# floorplan document derives its figures.

# FLOORPLAN
# The utilization target is this outline's own sizing: the placed cells that the floorplan log
# estimates and the SRAMs over the core less the keep-out.
set ::flow(utilization)        0.675
set ::flow(core_size)          {1850.40 1307.88}   ;# um, 3,855 sites by 346 rows
set ::flow(corridor)           60.0     ;# splits each bank row
set ::flow(queue_gap)          60.0     ;# um between u_usq and u_adcq; sym_clk's stretch ends about 5 um past the middle
set ::flow(channel_share)      0.36     ;# of the height left over by macros
set ::flow(north_share)        0.38     ;# u_bin is the largest unit
set ::flow(pclk_region)        {680.0 1080.0 240.0}   ;# um, centre and side: u_apb under the APB pins, clear of u_coef's pin band

# PINS AND SPARES
# The pin script placed the pins once on release 1.1's edges and stretches; the table written from
# the final DEF (make pin-table) fixes them.
set ::flow(pin_table)          flow/pins_compact.csv
set ::flow(spare_table)        flow/spare_groups_compact.csv
set ::flow(spare_margin)       {rx 120}   ;# um round the registers of a domain that has no region; 130 and more need six rx groups

# PLACEMENT AND REPAIR
set ::flow(place_density)      0.75     ;# packs each unit tighter than the rows' 58% fill: shorter wires and less power than at 0.60
set ::flow(setup_margin)       0.4      ;# ns above zero that setup repair behind the tree aims at
set ::flow(rx_reset_place)     {1030.0 175.0}   ;# um: the routed layout moves u_rx_reset_sync over u_usq, in reach of the rx spare groups
