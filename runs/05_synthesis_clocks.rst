=====================================
05 Synthesis clocks and a fresh build
=====================================

The layout of run 04 had been built from an export of an older commit, so we rebuilt everything from
the current RTL before reading any figure of it again.

Synthesis relaxed two clocks
============================

Synthesis reported that it could not reach the clock and relaxed whole clocks (FLOW-042)::

  the clock of 10.42 ns is missed by 5.99 ns, at rx_clk, scan_clk by 7.25 ns, sym_clk by 0.68 ns

Its worst paths were SRAM reads into the register at the pins, with a required time before the
launching edge::

  Endpoint u_bin.coef_q[0]$_DFF_P_/D, slack -7.2690
  Startpoint u_coef.u_macro/A_CLK, rising edge of sym_clk
      6.7515   arrival
     -0.5175   required

Every unit register sits behind a clock controller, where the clock passes a latch-based gate and the
clock OR. Synthesis times clocks as ideal and traced the clock through the gate's latch, so capture
edges behind the controllers fell near zero. We now give synthesis a view of its own (the functional
constraints plus a combinational generated clock on each controller's OR output, and the same crossing
bounds between the tree clocks). The constraints that the layout and sign-off read are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesis result
     - FLOW-042, sym_clk missed by 0.68 ns
     - met with 0.11 ns to spare
   * - cells
     - 51,742
     - 48,509
   * - area with SRAMs (um2)
     - 1,500,134
     - 1,467,385

Utilization
===========

The core was sized at 53% for the scan netlist, and placement then added the scan_en buffer tree,
port buffers and 1,770 tie cells, which gave 54.8% at placement. The floorplan now allows 6.5% of cell
area for that growth. The own check judges the placed layout, which is what the specification's figure
at RTL freeze measures, and prints the final layout's figure beside it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization
   * - global placement (CI's floorplan check)
     - 52.4%
   * - placed (judged)
     - 53.0%
   * - final, with the clock tree and repairs
     - 54.5%

Clock trees
===========

The clock check now counts the controllers' own flops in their port's domain. On this build every
domain meets the specification's insertion and skew in every mode, with the controllers' flops
included.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
   * - func, capture
     - sym_clk
     - 5,965
     - 2.011 to 2.481
     - 0.470
   * - func, capture
     - rx_clk
     - 93
     - 0.911 to 1.287
     - 0.376
   * - func
     - pclk
     - 288
     - 1.418 to 1.484
     - 0.066
   * - shift
     - scan_clk (sym tree)
     - 5,958
     - 1.919 to 2.389
     - 0.470

The sym_clk SRAM pins arrived at 1.41 ns in run 04. On this build the earliest sym sink is u_xdl's
clock pin at 2.01 ns, so no change to the tree builder was needed. The margin to the insertion limit
is 0.22 ns.

The rtl check still fails
=========================

On the fresh build, sign-off's ``rtl`` check still finds 1,047 of 6,360 registers whose next state
differs from the RTL, and 866 undecided. So a stale layout was not the cause. The registers that
synthesis removed are all unused partial products. The differing ones are in u_bin (coef_address,
coef_wdata, the delayed coefficients and powers, the gradient and replica terms) and in u_tf (the
butterflies' first and second stages and the bank write data). Our own equivalence run proves the
netlist equal to the RTL only with the reference's x taken as a don't-care, and the reference has
an x constant (``x Const in dragonera_ec``). We did not find where it comes from. scale_bits in
u_tf is padded to eight entries, so a read past the end of scale_mask is not the source. The row
in the pending list gives the new figure.
