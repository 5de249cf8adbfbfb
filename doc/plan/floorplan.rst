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

Compact outline
---------------

Release 4.0 is the same block in at most 80% of the released die, 2,488,914 um2 of 3,111,143 um2. The
flow keeps both outlines: ``OUTLINE=released`` (the default) builds the outline above into ``build/flow``,
and ``OUTLINE=compact`` builds the derivative into ``build/compact``. Each outline's core, utilization
target, bands, regions and pin and spare tables are set in ``flow/outlines/``, and the floorplan log of
each gives its die, core, row area and bands (``floorplan: outline ...``).

We derive the compact core from the die goal on the flow's grid of 0.48 um sites and 3.78 um rows:

- the 10 um die margin snaps to 10.08 um across and 11.34 um up, so the core may be at most
  2,488,914 um2 less the margins,
- at about 1.4:1 this gives 346 rows (1,307.88 um) by 3,855 sites (1,850.40 um), a 1,870.56 x 1,330.56 um
  die of 2,488,892 um2 (80.0% of the released die),
- the core less the part of the keep-out inside it is 2,397,814 um2, against 3,011,954 um2 released.

The macros, their 12 um halos and the corridors are the same in both outlines, so the rows lose exactly the
core area lost. The floorplan logs give 2,104,524 um2 of rows released and 1,490,384 um2 compact, of which
2,094,794 and 1,480,654 um2 lie outside the corridors.

Utilization target
~~~~~~~~~~~~~~~~~~

The floorplan estimates 856,373 um2 of placed cells (the netlist, the scan swap and placement's growth) and
the SRAMs take 757,219 um2. Over the compact core less the keep-out that is 67.3%, and we set the compact
outline's target at 67.5% to leave room for placement's repair. The placed layout measures 67.4% (run 28). The check holds the placed layout within one
point of its own outline's target: 53% for the released outline, as the requirements set it at RTL freeze,
and 67.5% for the compact one. The final layouts, with the clock trees and repair, are printed beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Compact
   * - Die (um)
     - 2,083.68 x 1,493.10
     - 1,870.56 x 1,330.56
   * - Core (um)
     - 2,063.52 x 1,470.42
     - 1,850.40 x 1,307.88
   * - Utilization target
     - 53%
     - 67.5%
   * - Rows outside the corridors (um2)
     - 2,094,794
     - 1,480,654
   * - Height between the macro rows (um)
     - 868.2
     - 705.6
   * - Width beside the bank rows (um)
     - 597.9
     - 384.7

Placed cells fill 58% of the compact rows and about 63% after the tree and repair, against 41% and 44%
released (runs 26 and 28).

Floorplan
~~~~~~~~~

The compact floorplan keeps the released topology: the banks face one channel with u_tf and u_occ_sym, a
60 um corridor splits each bank row, u_coef and u_xdl sit on the north edge facing u_bin, u_txh sits at
the south-west by u_dec, and u_adcq and u_usq at the south-east by the upstream pins. The height between
the macro rows is shared as before, 36% to the channel (254 um), 38% to the north band (268 um) and the
rest to the south band (183 um). The placed layout fills the three bands evenly, 62.2% in the south band,
61.9% in the channel and 60.4% in the north band (``make report-bands``), so none needs a larger share.
Its congestion lies at the corridor ends and the west ends of the bank rows, as in the released layout.
A wider corridor (76.8 um) halved the congested gcell edges of one trial but cost setup inside u_tf, so
it was not kept (run 28).

Placement packs the cells to a density of 0.75, against 0.60 released. At 0.60 the placer spread the
cells over the whole of the rows, which they fill to 58%, and the units lost their clustering. The wire
grew to 3.17 m against 3.08 m released, and the block drew 55.34 mW, over release 3.1's 54.461 mW. At 0.75
each unit packs tighter, the final wire is 3.00 m and the block draws 54.15 mW (run 28).

The gap between u_usq and u_adcq is a setting of its own (``queue_gap``, 60 um). The free stretch of the
south edge between u_txh and u_usq ends 5.2 um past the middle of the compact die, where sym_clk must
enter, so the corridor must not move u_usq. The pin script stops with an error when the middle of the
south edge lies outside that stretch, instead of moving sym_clk.

u_apb and the pclk reset synchronizers are drawn to a 240 um region under the APB pins, between u_xdl and
u_coef and clear of u_coef's pin edge, since the released region's place lies under u_coef in the compact
die. The spare table leaves this region open to groups, so that three pclk groups stand within reach of
u_apb's registers.

The compact outline's setup repair behind the clock tree aims 0.4 ns above zero, so that the fast grade
keeps the margin that it had in the released outline. The released outline's repair aims at zero, as
before.

The pins keep release 1.1's edges, stretches and layers. The pin script placed them once from the compact
die's free stretches, and ``flow/pins_compact.csv``, written from the compact final DEF, now fixes them.
