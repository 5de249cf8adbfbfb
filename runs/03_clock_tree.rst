==================
03 Clock tree
==================

The first tree on the full design (run 02) gave sym_clk 2.58 to 4.06 ns of insertion and 1.48 ns of
skew, against the specification's 2.7 ns and 0.6 ns. Tracing the clock pins back to the port showed
two causes:

- The controllers had no place of their own. u_occ_sym sat at (1338, 181) um in the south-east, so
  the tree below its clock OR started far from the middle of its 6,500 sinks and wandered across the
  die (21 levels below the OR).
- Between the port and the controller, the tree builder padded the controller's own flops with a
  chain of 35 buffers to match the latency behind the clock gate, which put those flops at 4.06 ns.

Fix
===

- The floorplan draws each controller to its root with a 40 um region: u_occ_sym to the middle of
  the die in the channel between the bank rows, u_occ_rx beside rx_clk on the east edge, u_pclk_tm
  under the APB pins.
- The tree is built with a skew bound of 0.45 ns, leaf clusters of at most 60 um and 300 um between
  buffers (the builder had raised the old 100 um to 151 um and warned that less only deepens the tree).

Results
=======

Tree figures are the builder's own report (CTS-0901). The latency and skew below are the timer's at
the slow corner in functional mode, with wires estimated from placement.

.. list-table::
   :header-rows: 1

   * - sym_clk
     - Levels
     - Latency (ns)
     - Skew (ns)
     - Clock wire (um)
   * - run 02
     - 41
     - 2.58 to 4.06
     - 1.48
     -
   * - regions only
     - 42
     - 3.76 to 4.26 (builder)
     - 0.50 (builder)
     - 130,175
   * - regions, skew bound, 300 um spacing
     - 22
     - 1.41 to 2.20
     - 0.79
     - 131,399

rx_clk now reaches its sinks between 0.68 and 1.12 ns and pclk between 1.08 and 1.41 ns. The
remaining sym_clk skew lies between the controller's own flops (2.20 ns) and the bank clock pins
(1.41 ns); among the tree's sinks the builder reports 0.39 ns.

Timing after the tree, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup
     - Worst setup path
     - Hold
   * - func slow
     - 1.04
     - u_coef.u_macro to u_bin.coef_q[23]
     - 0.22
   * - func fast
     - 4.06
     - adc_data[0] to u_ups_rx.sample_data[0]
     - 0.10
   * - shift slow
     - 3.60
     - apb_psel to u_apb.prdata_q[25]
     - 0.28
   * - shift fast
     - 5.52
     - apb_psel to u_apb.prdata_q[25]
     - 0.10
   * - capture slow
     - 1.04
     - u_coef.u_macro to u_bin.coef_q[23]
     - 0.22
   * - capture fast
     - 4.06
     - adc_data[0] to u_ups_rx.sample_data[0]
     - 0.10

Open
====

- Skew over all sym_clk registers is 0.79 ns, over the limit, because of the controller's own flops.
  Neither the specification nor the project's skew script yet says whether those count.
- Insertion and skew have not been measured on extracted parasitics, nor in shift and capture mode.
