Floorplan
=========

The floorplan follows the data flow. The four transform banks face one horizontal channel that holds u_tf,
so that both butterflies reach every bank, the coefficient and spectrum memories sit on the north edge
above u_bin, and the sample memories sit on the south edge next to their ports. ``flow/floorplan.tcl``
finds every macro by its wrapper's instance name and computes its position and orientation from the
macros' sizes, which it reads from their views.

Core size
---------

Utilization is the area of cells and macros over the core less the keep-out, and the requirements set it
at 53% at RTL freeze. We judge it on the placed layout, and the floorplan sizes the core for that layout
from the synthesized netlist:

- the synthesized cell area, plus the growth of the scan swap (91,243 um2), plus 6.5% for what placement
  adds (the scan enable buffer tree, port buffers and tie cells, measured in the run that added them),
  in all 837,316 um2, and macros of 757,219 um2, from the floorplan log of the current flow,
- core area = (cells + macros) / 0.53 + the part of the keep-out inside the core (150 x 150 um),
- core height = sqrt(core area / 1.4), snapped to the 3.78 um rows, and width = area / height, snapped
  to the 0.48 um sites.

This gave a core of 2,063.5 x 1,470.4 um (1.40:1) inside a 10 um margin at RTL freeze, against the plan's
estimate of 1,860 x 1,330 um, because the logic is about 1.5 times the plan's 550,000 um2 (see the sizing
record in ``runs/``). That outline is now fixed in the flow's settings, and the floorplan only prints the
core that 53% would give. On the release layout (run 11) placement measures 53.1%, and the clock tree and
timing repair bring the final layout to 54.6%.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Place
     - Orientation
   * - ``u_bank0``, ``u_bank1``
     - 702.8 x 137.0
     - upper bank row, west and east of the corridor
     - R0, pins facing south into the channel
   * - ``u_bank2``, ``u_bank3``
     - 702.8 x 137.0
     - lower bank row, west and east of the corridor
     - MX, pins facing north into the channel
   * - ``u_xdl``
     - 416.6 x 118.8
     - north edge, west
     - R0, pins facing south to u_bin
   * - ``u_coef``
     - 784.5 x 191.3
     - north edge, 20 um west of the keep-out
     - R0, pins facing south to u_bin
   * - ``u_txh``
     - 420.0 x 137.0
     - south edge, west, next to the transmit pins
     - MX, pins facing north
   * - ``u_adcq``, ``u_usq``
     - 420.0 x 137.0
     - south edge, east, u_adcq outermost
     - MX, pins facing north

The height left between the four macro rows (about 868 um) is shared out as 36% to the bank channel
(about 312 um, u_tf and u_occ_sym), 38% to the north band (u_bin, the largest unit) and the rest to the
south band (u_dec, u_seq, u_ups, u_ups_rx). A 60 um corridor splits each bank row, so that u_bin and
the south band reach the channel without going round 1.4 mm of macro. The corridors carry wires only: a
placement blockage covers each of them over its bank row's height, since a register placed there got its
clock only round the row. Rows stop 12 um short of every macro, because the macros obstruct Metal1 to
Metal4 and their pin edge needs room for the capture registers.

The 160 x 160 um keep-out at the north-east corner of the die holds a placement blockage and an
obstruction on every routing and cut layer, so no cell, wire or strap enters it, and no pin lies on its
edges.

Clock controllers
-----------------

Each controller is drawn to its tree's root by a 40 um region: u_occ_sym to the middle of the die in the
bank channel, u_occ_rx beside the rx_clk pin on the east edge, and u_pclk_tm under the APB pins.

Pins
----

Transmit symbols enter on the lower half of the west edge, ADC samples, cancelled samples and rx_clk on
the lower half of the east edge, the APB interface on the widest stretch of the north edge that is free
of macros, and the clock, reset and test control pins on the south edge with sym_clk in the middle.
Horizontal pins are on Metal3 and vertical ones on Metal2.

Power grid
----------

- Metal1 rails of 0.44 um follow the rows.
- TopMetal1 straps of 4 um run north to south at an 80 um pitch, VDD and VSS 40 um apart. They are the
  block's supply pins. There is no ring, and nothing is drawn on TopMetal2, which belongs to the chip.
- Each SRAM has its supplies as Metal4 bands over its full height, VDD over only the 39 to 47 um next to
  the pin edge and VDDARRAY over the rest. Metal5 straps of 2 um at a 20 um pitch cross every macro, so
  that at least two straps of each net land on the narrow VDD band. Both SRAM supplies join VDD.

Signals route on Metal2 to Metal5, and the clock trees on Metal4 and Metal5, whose resistance per micron
is about a quarter of Metal2's and Metal3's.
