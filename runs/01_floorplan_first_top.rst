================================
01 Floorplan on the first top
================================

The first top level held the ports and the nine SRAM wrappers, with every unit still missing. We ran
the flow from synthesis to GDS on it to settle the floorplan, the pins and the power grid before the
logic arrives.

Floorplan
=========

Synthesis gave 68 cells and 757,219 um2 of macros. Because the logic was missing, the core was sized
for the plan's 550,000 um2 of cells (``cell_area_plan`` in the flow settings) at 53% utilization,
counted over the core less the part of the keep-out inside it. That gave a core of 1,865.3 x 1,334.3
um (1.40:1), within a few micrometres of the plan's estimate.

Macro positions came out as follows (lower-left corner, um):

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - u_bank0, u_bank1
     - (10.1, 782.5), (772.8, 782.5)
     - R0, pins facing the channel
   * - u_bank2, u_bank3
     - (10.1, 351.5), (772.8, 351.5)
     - MX, pins facing the channel
   * - u_xdl, u_coef
     - (10.1, 1224.7), (920.6, 1152.9)
     - R0, pins facing south
   * - u_txh
     - (10.1, 11.3)
     - MX
   * - u_usq, u_adcq
     - (975.4, 11.3), (1455.4, 11.3)
     - MX

The pins found these stretches: transmit symbols on the west edge from 168 to 331 um (between u_txh
and u_bank2), upstream samples and rx_clk on the east edge from 168 to 679 um, APB on the north edge
from 447 to 901 um, and test control on the south edge from 450 to 955 um with sym_clk at 942 um.

Kit views
=========

The first early sign-off run failed to read our DEF (``cannot find VIA GENERATE rule ...
viaTop1Array``). The command reads the technology and cell LEF of the flow platform, whose via rules
are named differently from those of the kit's own copy that the flow had read. The flow now reads
the same platform files (with the kit's SRAM views where the platform has none), and the DEF reads.

Checks
======

``make check`` on this layout failed, as it should, on utilization (32%) and on scan chains (no
flops), both listed in ``signoff/pending``. To see the check fail on a bad input we mirrored u_coef
and moved apb_pready into the keep-out's north edge in a copy of the DEF::

  FAIL macro_orientation      u_coef is MX, not R0
  FAIL keepout                pin apb_pready
  CHECK FAIL: keepout, macro_orientation

Equivalence of the placed netlist with the RTL passed (9 boxes compared at their pins).

Unit sizes
==========

We synthesized two units alone at 8.333 ns to see where the cell count is going:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ec_tf
     - 19,394
     - 1,512
     - 242,718
   * - ec_bin
     - 25,652
     - 3,648
     - 384,516

These two already exceed the plan's 31,000 cells and 550,000 um2 for the whole block, so the core
will grow beyond the plan's estimate once the top is complete.
