=====================================
22 Fast grade: paths and first layout
=====================================

Run 22 times release 2.1's layout at the fast grade (sym_clk 7.576 ns, rx_clk 9.470 ns, every
``set_max_delay`` bound at 6.3 ns), fixes what it shows at the cause, and builds and signs off the first
layout of release 3.0 at both grades. The RTL is release 2.1's and did not change.

Release 2.1 at 7.576 ns
-----------------------

``make paths`` (``scripts/paths_by_unit.tcl``) groups the setup endpoints of ``func_slow`` by the units at
both ends. On release 2.1's placed layout, with the fast constraints read in place of the standard ones:

.. code-block:: text

   paths: func_slow at 3_place, 313 endpoints with setup slack under 0.4 ns
   units: u_bin -> u_bin                             102 endpoints, worst  -0.074 ns
   units: u_coef -> u_bin                             64 endpoints, worst  -0.029 ns
   units: u_tf -> u_tf                               139 endpoints, worst   0.029 ns

and on its routed layout, with extracted wires and the gated tree:

.. code-block:: text

   paths: func_slow at 6_eco, 254 endpoints with setup slack under 0.3 ns
   units: u_bin -> u_bin                              69 endpoints, worst  -0.164 ns
   units: u_tf -> u_tf                               121 endpoints, worst  -0.033 ns
   units: u_coef -> u_bin                             64 endpoints, worst   0.143 ns

The worst routed path runs from ``u_gradient.u_mul2.partial_low[9]`` into ``gradient_sum[40]``: the second
cycle of the gradient's dot product, two products of 24 by 16 bits added with their signs in one tree of 45
cells. The worst placed path is the reciprocal's seed multiplier. Both were built by synthesis for 8.333 ns.

The coefficient read was read on release 2.1's routed tree at the Liberty delay for the real clock slew.
``u_coef.u_macro/A_CLK`` is reached at 1.54 ns with a slew of 0.03 ns, ``A_DOUT`` follows 6.75 ns later (5%
late derate included), and the capture registers in u_bin sit behind u_bin's read gate and are clocked about
0.08 ns after the macro. That gave +0.143 ns at the worst bit. Each of the 64 ``A_DOUT`` nets also carried a
repair buffer (``rebuffer*``), put in during placement against the platform view's load limit. At placement,
where both clocks are ideal, the buffer cost the read 0.15 ns.

Fixes
-----

- Synthesis targets the fast grade (``flow/synth.sdc`` reads ``constraints/fast/func.sdc``). Its estimate
  went from "8.33 ns met with 0.25 ns to spare" to "7.58 ns met with 0.22 ns to spare", with 48,929 cells
  against 48,222 and 0.5% more area. The sums and products are built for the shorter period, and every
  u_bin path at placement now has more than 0.35 ns. No change to the multipliers' structure, to u_bin's
  placement, to the spare table or to the RTL was needed.
- The floorplan marks the 64 ``A_DOUT`` nets dont_touch right after the scan swap, so that no repair buffer
  is put on them, and placement draws the capture registers to the pins. ``make check-coef-read`` checks
  the result on the final layout: every data output reaches its capture register with nothing between, the
  macro's clock arrives no later than its capture registers and within the 0.6 ns skew limit, and setup is
  met there. It fails on release 2.1's layout (64 buffers) and on a copy of this layout with one buffer put
  back (``make check-coef-read-bad``).
- The flow times all three modes at both corners against the fast grade from placement on. The standard
  grade is signed off on the same layout with its own constraints.

The fallback of a two-cycle coefficient read was not needed. Latency stays 96 samples and block cycles 1,026
at both grades.

Layout
------

``make gds THREADS=8``. The flow's own timing, slow corner for setup and fast corner for hold, at the fast
grade:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - Placed, before repair of release 2.1's layout
     - -0.07 ns
     - (no tree)
   * - Placed
     - +0.15 ns
     - (no tree)
   * - Clock tree
     - +0.30 ns
     - +0.10 ns
   * - Routed
     - +0.19 ns
     - +0.07 ns
   * - After the repair round on the routed layout
     - +0.35 ns
     - +0.08 ns

Placed setup was inside 5% of 7.576 ns before routing. Global routing found 1,041 gcell edges over their
adjusted capacity, all with free tracks (release 2.1: 880), and detailed routing ended with no violation.
The coefficient read on the final layout (``make check-coef-read``): ``A_CLK`` at 1.989 ns, the capture
registers at 2.226 to 2.250 ns, worst setup at them +0.371 ns at the fast grade and +1.128 ns at the
standard grade.
