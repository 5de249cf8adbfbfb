source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
read_physical
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis leaves buffer trees that placement builds anew. The spare cells, their buffers among them,
# are held first.
hold_spares
remove_buffers

# MACROS BY QUERY
# Each SRAM sits in its wrapper as u_macro, so the wrapper's instance name identifies it.
proc macro_by_unit {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro in $unit"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

foreach unit {u_bank0 u_bank1 u_bank2 u_bank3 u_coef u_xdl u_txh u_adcq u_usq} {
  set macro($unit) [macro_by_unit $unit]
}

# CORE SIZE
# Utilization counts cells and macros over the core less the keep-out. Cell area includes the growth
# of the scan swap below and of placement (the scan_en buffer tree, port buffers and tie cells), so the
# figure holds for the placed layout.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_growth [scan_area_growth]
set cell_area [expr {($cell_area + $scan_growth) * (1.0 + $::flow(place_growth))}]
set sized_area [expr {max($cell_area, $::flow(cell_area_plan))}]

set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($::flow(die_margin) / $site_width)}]
set margin_y [expr {$row_height * ceil($::flow(die_margin) / $row_height)}]
set keepout_in_core [expr {($::flow(keepout) - $margin_x) * ($::flow(keepout) - $margin_y)}]
set core_area [expr {($sized_area + $macro_area) / $::flow(utilization) + $keepout_in_core}]
set sized_height [expr {$row_height * round(sqrt($core_area / $::flow(aspect)) / $row_height)}]
set sized_width [expr {$site_width * round($core_area / $sized_height / $site_width)}]
puts [format "floorplan: cells %.0f um2 placed (scan %.0f, sized for %.0f), macros %.0f um2, core for %.1f%%: %.2f x %.2f um" \
  $cell_area $scan_growth $sized_area $macro_area [expr {100 * $::flow(utilization)}] $sized_width $sized_height]

# The outline is fixed at RTL freeze. A netlist that needs more shows here and in the utilization check.
lassign $::flow(core_size) core_width core_height
if {$sized_width * $sized_height > $core_width * $core_height} {
  puts "floorplan: the netlist needs more than the frozen core of $core_width x $core_height um"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl

# MACRO PLACEMENT
# The macros' pins lie on their south edge in R0, and MX turns them north. Positions are snapped down
# to the site and row grid so that the cut rows line up with the macro edges.
proc snap {value step origin} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}

proc put_macro {inst x y orientation} {
  set x [snap $x 0.48 $::margin_x]
  set y [snap $y 3.78 $::margin_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set halo $::flow(macro_halo)
set bank_width [macro_width $macro(u_bank0)]
set bank_height [macro_height $macro(u_bank0)]
set south_height [macro_height $macro(u_txh)]
set north_height [macro_height $macro(u_coef)]

# The height left over by the four macro rows goes to the south band, the channel between the bank
# rows (u_tf) and the north band (u_bin).
set spare [expr {$core_height - $south_height - 2 * $bank_height - $north_height}]
set channel [expr {$::flow(channel_share) * $spare}]
set north_band [expr {$::flow(north_share) * $spare}]
set south_band [expr {$spare - $channel - $north_band}]

set lower_bank_y [expr {$core_y0 + $south_height + $south_band}]
set upper_bank_y [expr {$lower_bank_y + $bank_height + $channel}]
set east_bank_x [expr {$core_x0 + $bank_width + $::flow(corridor)}]

put_macro $macro(u_bank0) $core_x0 $upper_bank_y R0
put_macro $macro(u_bank1) $east_bank_x $upper_bank_y R0
put_macro $macro(u_bank2) $core_x0 $lower_bank_y MX
put_macro $macro(u_bank3) $east_bank_x $lower_bank_y MX

# North edge: u_xdl west, u_coef clear of the keep-out
set keepout_x [expr {$die_width - $::flow(keepout)}]
set keepout_y [expr {$die_height - $::flow(keepout)}]
put_macro $macro(u_xdl) $core_x0 [expr {$core_y1 - [macro_height $macro(u_xdl)]}] R0
put_macro $macro(u_coef) [expr {$keepout_x - $::flow(edge_gap) - [macro_width $macro(u_coef)]}] \
  [expr {$core_y1 - $north_height}] R0

# South edge: transmit history west, the two sample queues east with the ADC queue outermost
put_macro $macro(u_txh) $core_x0 $core_y0 MX
set queue_width [macro_width $macro(u_adcq)]
put_macro $macro(u_adcq) [expr {$core_x1 - $queue_width}] $core_y0 MX
put_macro $macro(u_usq) [expr {$core_x1 - 2 * $queue_width - $::flow(queue_gap)}] $core_y0 MX

# KEEP-OUT
# Nothing may be placed, routed or strapped in the north-east corner, so the corner gets a placement
# blockage over the core and an obstruction on every metal and via layer up to the top of the stack.
proc box_dbu {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

set keepout_box [box_dbu $keepout_x $keepout_y $die_width $die_height]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout_box
  }
}

# CORRIDORS
# The gaps between the banks of each row carry the wires between the u_tf channel and the bands north
# and south of it, and are kept free of cells. A register placed there was reached by its clock only
# round the whole bank row.
set corridor_x0 [expr {$core_x0 + $bank_width}]
foreach bank_y [list $lower_bank_y $upper_bank_y] {
  odb::dbBlockage_create $block {*}[box_dbu $corridor_x0 $bank_y $east_bank_x [expr {$bank_y + $bank_height}]]
}

# ROWS
# Rows stop a halo short of each macro and of the keep-out, so no cell and no rail enters either.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [lindex $keepout_box 1] - $halo * $dbu && [$box xMax] > [lindex $keepout_box 0]} {
    set end [expr {[lindex $keepout_box 0] - round($halo * $dbu)}]
    set sites [expr {($end - [$box xMin]) / [[$row getSite] getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# ROW AREA
# What the rows hold once the macros' halos, the corridors and the keep-out are cut: the room for cells.
# Rows under a placement blockage (the corridors) hold no cell and are counted apart.
set row_area 0.0
set blocked_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx > 0 && $dy > 0} {
      set blocked_rows [expr {$blocked_rows + [um $dx] * [um $dy]}]
    }
  }
}
set free_core [expr {$core_width * $core_height - $keepout_in_core}]
puts [format "floorplan: outline %s, die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, core less keep-out %.0f um2, rows %.0f um2 (%.0f um2 of them free of blockages)" \
  $::flow(outline) $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $free_core $row_area \
  [expr {$row_area - $blocked_rows}]]
puts [format "floorplan: bands south %.2f, channel %.2f, north %.2f um; corridor %.1f um, queue gap %.1f um" \
  $south_band $channel $north_band $::flow(corridor) $::flow(queue_gap)]

# SPARE GROUPS
# A layout made to choose the groups' places leaves them to the placer.
if {$::flow(spare_table) ne ""} {
  place_spare_groups
} else {
  puts "spares: no table, the groups are left to the placer"
}

# CLOCK CONTROLLERS
# Each controller sits at its tree's root: u_occ_sym at the centre of the die, in the channel between
# the bank rows, u_occ_rx beside the rx_clk pin on the east edge and u_pclk_tm under the APB pins.
# The regions draw the controllers' cells there and leave the room to others as well.
proc draw_units_to {name units x y side {except {}}} {
  set block [ord::get_db_block]
  set half [expr {$side / 2.0}]
  set box [box_dbu [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  set region [odb::dbRegion_create $block "${name}_region"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "${name}_group"]
  foreach unit $units {
    set count 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {![string match "$unit.*" $inst_name]} {
        continue
      }
      set kept 1
      foreach pattern $except {
        if {[string match $pattern $inst_name]} {
          set kept 0
        }
      }
      if {$kept} {
        $group addInst $inst
        incr count
      }
    }
    if {$count == 0} {
      error "floorplan: no cells in $unit"
    }
    puts [format "floorplan: %d cells of %s drawn to (%.0f, %.0f)" $count $unit $x $y]
  }
}

set channel_middle [expr {$lower_bank_y + $bank_height + $channel / 2}]
draw_units_to u_occ_sym u_occ_sym [expr {$die_width / 2}] $channel_middle $::flow(controller_box)
draw_units_to u_occ_rx u_occ_rx [expr {$core_x1 - $::flow(controller_box)}] \
  [expr {$core_y0 + $south_height + $south_band / 2}] $::flow(controller_box)
draw_units_to u_pclk_tm u_pclk_tm [expr {$die_width / 2 - $::flow(keepout) / 2}] \
  [expr {$core_y1 - $north_height - $north_band / 2}] $::flow(controller_box)

# SCAN SWAP
# Done before the power grid, because replacing cells on a block with a grid has crashed the tool.
swap_scan_flops

# COEFFICIENT READ
# u_coef's clock-to-output leaves its capture registers in u_bin little time at 132 MHz, so repair must
# not put a buffer on its data outputs, and placement draws the registers to the pins instead. Set after
# the swap, which reconnects the registers' pins.
set_dont_touch [get_nets -of_objects [get_pins u_coef.u_macro/A_DOUT*]]

# PCLK REGISTERS
# The APB unit and the pclk reset synchronizers are drawn to where release 2.0's placement put u_apb, so
# that the spare groups on pclk stay in reach of them: without the region u_apb moved by 170 um between
# two placements. It comes after the swap, because a replaced flop leaves its group. The event crossings'
# source registers in u_apb (the toggle, and the overrun crossing's spacing count and held pulse) are
# clocked by their source's domain and stay beside the source.
lassign $::flow(pclk_region) pclk_x pclk_y pclk_side
draw_units_to pclk {u_apb u_pclk_reset_sync u_sym_reset_pclk u_rx_reset_pclk} $pclk_x $pclk_y $pclk_side \
  {u_apb.u_*_event.toggle* u_apb.u_*_event.g_spaced.*}

source flow/pins.tcl
source flow/pdn.tcl

write_stage 1_floorplan
report_design_area
