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

Sign-off
--------

Both configurations ran side by side on this layout with ``--record`` at seven threads each, into
``build/flow/signoff`` and ``build/flow/signoff_fast`` (lines in ``22_signoff_excerpt.txt``). The standard
grade gave ``SIGNOFF PASS`` (29 checks). The fast grade passed 25 checks and failed four: the frozen bench's
``apb`` run, and coverage, mutants and gatesim, which need every bench run to pass. Its ``tb/pending`` rows
were written during the run, and a later ``--only bench,coverage`` run with them read ``OPEN``. Both ran the
kit's extra DRC rules (862 rules, no marker).

The ``apb`` run writes CLEAR 2,000 ns after an ADC block end and expects CTRL.CLEAR to read 1 until 165
cycles after the next ADC block end. A monitor bound into the same run (``make check-clear``) shows what the
design does at each grade:

.. code-block:: text

   standard: clear: written at 172972.3 ns, taken by the first snapshot after it at 181532.3 ns, done at 185272.3 ns
   fast: clear: written at 163672.3 ns, taken by the first snapshot after it at 165052.3 ns, done at 168472.3 ns

At 8.333 ns the write comes 8.6 us before the next snapshot, at 7.576 ns 1.38 us before it. In both the
first snapshot after the write takes the clear and CTRL.CLEAR reads 1 until its block reports the clear done,
as the interface note's concurrent-request table says. The bench's delay is in nanoseconds while the block
follows cycles, so its expectation holds only at the standard period. The bench is frozen, so the item stays
open for the fast configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 19)
     - Run 22, standard grade
     - Run 22, fast grade
   * - Setup slack, func and capture; shift
     - +0.505 ns; +3.076 ns
     - +1.090 ns; +2.651 ns
     - +0.333 ns; +1.951 ns
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.055 ns
     - +0.055 ns
   * - sym tree insertion and skew (func)
     - 2.490 ns, 0.384 ns
     - 2.394 ns, 0.415 ns
     - the same
   * - Power in the window (registers, clock tree, SRAMs, logic)
     - 54.31 mW
     - 54.46 mW (16.87, 13.53, 17.33, 6.73)
     - 59.78 mW (18.50, 14.83, 19.06, 7.40); goal 69.39 mW
   * - IR drop, VSS
     - 0.054%
     - 0.059%
     - 0.065%
   * - Synthesized cells, cell area
     - 48,213, 920,899 um2
     - 48,920, 924,497 um2
     - the same
   * - Utilization, placed and final
     - 53.5%, 55.7%
     - 53.6%, 55.8%
     - the same
   * - Coefficient read, worst setup at the capture registers
     - +0.143 ns at 7.576 ns (buffered)
     - +1.128 ns
     - +0.371 ns

The own checks passed at both grades once the chain check looked for a chain's scan_out among all the ports
that its last register reaches (chain 7 now ends on ``u_apb.prdata_q[28]``, which also drives
``apb_prdata[28]``). The controllers' narrowest pulses were 4.167 and 5.208 ns at the standard grade and 3.788
and 4.735 ns at the fast grade, half a period each. The reset ports' latest arrival with recovery on the placed
layout was 3.425 ns (sym_rst_n), inside 6.3 ns.

Not run on this layout: ``make handoff``, ``make own-checks-bad`` and the trial. They run on release 3.0's
release layout.
