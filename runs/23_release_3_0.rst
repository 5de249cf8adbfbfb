=============
23 Release 3.0
=============

Run 23 is the release run of release 3.0. A clean clone of commit b77e257 stood beside the lock with an empty
build folder (a link to a new folder under /var/cache), and ran::

    make final gds
    make signoff SIGNOFF_ARGS=--release
    make handoff
    make handoff-bad

``make final gds`` gave the final DEF of run 22 byte for byte. ``make signoff`` ran both configurations side
by side at seven threads each. The standard grade gave ``SIGNOFF PASS`` with the release bars (30 checks,
lock, goals and record among them, record 22 of 22 figures within 2% of ``runs/signoff.csv``). The fast grade
passed 26 checks, record 22 of 22 and goals among them, and failed bench, coverage, mutants and gatesim.
Every own check passed at both grades, and the command exited 2 after 34 minutes 52 seconds because of the
fast grade's verdict. ``make handoff`` passed in 31 minutes 40 seconds: the LEF check (159 pins as in
release 1.1's table), every SDC read back at both grades and modes, every model against flat timing, and the
grade checks (the written SDCs differ only in periods and bounds, every model is the same at both grades, 44
minimum periods within their grade's period). ``make handoff-bad`` showed every hand-off check failing on its
bad inputs. The lines are in ``23_release_3_0_excerpt.txt``.

The standard grade's sign-off is the release's. The fast grade's sign-off fails only where its open items
say: the frozen testbench's ``apb`` run, and coverage, mutants and gatesim, which need every bench run to pass.
A release run allows no open item, so those four checks fail there rather than stand as open (run 22 and the
verification note give the cause: the run's expectation of when a CLEAR takes effect is tied to
nanoseconds, and the design follows the interface's snapshot rule at both grades, as ``make check-clear``
shows). Every other check of the fast grade passed, setup, hold, sdc, constrained, clocks and goals among
them.

An earlier release run on commit 40d8c16, whose layout sources equal b77e257's, gave the same final DEF and
the same sign-off verdicts, but its ``make handoff`` failed the Liberty check on one arc: the shift model's
setup of ``sym_rst_n`` against scan_clk, 2.017 ns, against a flat figure of 1.953 ns (64 ps pessimistic,
where 50 ps are allowed). The model was right. The flat check took its figure from the worst-slack path, and
the reset ports' max-delay bound ranks endpoints without the clock latency that the figure subtracts, so the
flat figure came from ``u_apb.clear_busy`` while the model's came from the recovery check at
``u_bin.xdl_we``. Commit b77e257 takes the largest figure over all endpoints, as the model does. The shift
arc then reads 2.0166 ns against 2.0167 ns, and a copy of the model lowered to 1.953 ns fails the check.

The final DEF equals run 22's byte for byte, so run 22's flow figures hold for this layout. The kit's extra
DRC rules are left out of a release run at this size. They ran on the same GDS in run 22 (862 rules, no
marker).

Before and after
----------------

Release 2.1's figures are those of runs 19 and 21. Release 3.0's come from this run. Where a figure is the
same at both grades, one value is given.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (runs 19 and 21)
     - Release 3.0, standard grade
     - Release 3.0, fast grade
   * - Verdict
     - SIGNOFF PASS, release bars, 30 checks
     - SIGNOFF PASS, release bars, 30 checks
     - SIGNOFF FAIL: 26 passed, bench, coverage, mutants and gatesim failed on the ``apb`` run
   * - Synthesized cells, cell area
     - 48,213, 920,899 um2
     - 48,920, 924,497 um2
     -
   * - Utilization, placed and final (53% at release 1.0's freeze)
     - 53.5%, 55.7%
     - 53.6%, 55.8%
     -
   * - Setup, func and capture: slow, typical, fast corner
     - +0.505, +3.438, +4.040 ns
     - +1.090, +3.723, +4.084 ns
     - +0.333, +2.955, +3.138 ns
   * - Setup, shift: slow, typical, fast corner
     - +3.076, +4.618, +5.489 ns
     - +2.651, +4.453, +5.356 ns
     - +1.951, +3.753, +4.656 ns
   * - Hold, func and capture: slow, typical, fast corner
     - +0.292, +0.164, +0.047 ns
     - +0.228, +0.150, +0.055 ns
     -
   * - Hold, shift: slow, typical, fast corner
     - +0.292, +0.164, +0.060 ns
     - +0.270, +0.150, +0.055 ns
     -
   * - Clock-gating setup (slow) and hold (fast) at the 121 gates, func and capture
     - +1.352, +0.235 ns
     - +2.762, +0.251 ns
     - +2.005, +0.251 ns
   * - Insertion and skew, sym tree (func and capture; shift on scan_clk)
     - 2.490, 0.384 ns (2.457, 0.384 ns)
     - 2.394, 0.415 ns (2.364, 0.415 ns)
     -
   * - Insertion and skew, rx tree (func and capture; shift on scan_clk)
     - 1.109, 0.260 ns (2.339, 0.260 ns)
     - 1.131, 0.183 ns (2.242, 0.183 ns)
     -
   * - Insertion and skew, pclk tree (func; shift and capture on scan_clk)
     - 1.160, 0.034 ns (2.363, 0.024 ns)
     - 1.298, 0.063 ns (2.343, 0.040 ns)
     -
   * - Coefficient read: A_CLK, capture registers, worst setup there
     - 1.54 ns, about 1.62 ns, +0.143 ns at 7.576 ns through 64 repair buffers
     - 1.989 ns, 2.226 to 2.250 ns, +1.128 ns
     - +0.371 ns
   * - Scan chains
     - 6 sym of 999, rx 91, pclk 289
     - 6 sym of 999, rx 91, pclk 289
     -
   * - Power in the window (goal)
     - 54.308 mW (63.081 mW)
     - 54.461 mW (63.081 mW)
     - 59.777 mW (69.389 mW)
   * - Registers, clock tree, logic, SRAMs
     - 16.92, 13.48, 6.59, 17.32 mW
     - 16.87, 13.53, 6.73, 17.33 mW
     - 18.50, 14.83, 7.40, 19.06 mW
   * - Static IR drop, VDD and VSS
     - 0.054%, 0.040%
     - 0.051%, 0.059%
     - 0.056%, 0.065%
   * - Rows of the capture mask list
     - 1,104 of 6,374 registers
     - 1,103 of 6,374 registers
     -
   * - Global route congestion report
     - 615 gcell edges, 2,232 tracks over capacity
     - 917 gcell edges, 1,995 tracks over capacity
     -
   * - Wire length
     - 3.099e+06 um
     - 3.077e+06 um
     -

The controllers' narrowest pulses in the netlist run are 4.167 and 5.208 ns at the standard grade and 3.788 and
4.735 ns at the fast grade, half a period each, with two pulses per trigger at every phase. The reset ports'
latest arrival with recovery on the placed layout is 3.425 ns (sym_rst_n), inside 7.0 and 6.3 ns. scan_en
reaches its last pin at 2.815 ns, inside the shift budget of 5.0 ns and the capture budgets of 25.0 and
22.7 ns.

``congestion_2_1_3_0.png`` (``scripts/congestion_map.py`` on the two layouts' ``5_congestion.rpt``) shades each
25 um tile by its congested gcell edges. Release 3.0 has more edges over capacity by fewer tracks, at the
same ends of the bank corridors and by u_bin's east edge. Every edge has free tracks, and detailed routing
ended with no violation. ``layout.png`` is release 3.0's final layout.

``.ci/run`` (``make ci``, now with the fast configuration's lock and design checks and the CTRL.CLEAR
monitor at both periods) passed in a clean clone of commit 796ba7f with an empty HOME in 6 minutes.

Releases 1.0, 1.1, 2.0 and 2.1 were built again from their commits in fresh folders (``make gds``, and
``make irq-layout`` for release 1.1, at eight threads), and each final DEF equals the one recorded for that
release byte for byte. A sign-off of release 2.1's commit beside today's lock fails its lock check only, on
the fast grade's limits file, which that commit does not have.

Not run: DRC's density rules, as in every release. IR drop was taken with ideal supplies at the TopMetal1
pins.
