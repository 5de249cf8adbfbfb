# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps, which are also the block's supply pins. There is
# no ring, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::flow(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::flow(tm1_width) -pitch $::flow(tm1_pitch) \
  -offset [expr {$::flow(tm1_pitch) / 4}] -spacing [expr {$::flow(tm1_pitch) / 2 - $::flow(tm1_width)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins are Metal4 bands across their full height, VDD! only over the 40 to 47 um
# next to the pin edge and VDDARRAY! over the rest. Metal5 straps at a pitch well under either band
# cross all three pins, and TopMetal1 straps above take them up.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -halo [list $::flow(macro_halo) $::flow(macro_halo)]
add_pdn_stripe -grid sram -layer Metal5 -width $::flow(m5_width) -pitch $::flow(m5_pitch) \
  -offset [expr {$::flow(m5_pitch) / 4}] -spacing [expr {$::flow(m5_pitch) / 2 - $::flow(m5_width)}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
