# RELEASED OUTLINE
# The outline fixed at release 1.0's RTL freeze: a 2,083.68 x 1,493.10 um die sized by the
# specification's 53% utilization at RTL freeze. Releases 1.0 to 3.1 were built in it.

# FLOORPLAN
set ::flow(utilization)        0.53
set ::flow(core_size)          {2063.52 1470.42}   ;# um, the outline at RTL freeze
set ::flow(corridor)           60.0     ;# splits each bank row
set ::flow(queue_gap)          60.0     ;# um between u_usq and u_adcq on the south edge
set ::flow(channel_share)      0.36     ;# of the height left over by macros
set ::flow(north_share)        0.38     ;# u_bin is the largest unit
set ::flow(pclk_region)        {1402.8 1162.4 240.0}   ;# um, centre and side, at u_apb's registers in release 2.0

# PINS AND SPARES
set ::flow(pin_table)          flow/pins_release_1_1.csv   ;# release 1.1's pins, for pin compatibility
set ::flow(spare_table)        flow/spare_groups.csv
set ::flow(spare_margin)       {rx 150}   ;# um round the registers of a domain that has no region

# PLACEMENT AND REPAIR
set ::flow(place_density)      0.60
set ::flow(setup_margin)       0.0      ;# none: setup repair aims at zero
set ::flow(rx_reset_place)     {}       ;# u_rx_reset_sync stays where the placer put it
