====================================
30 Release 4.0 from a clean checkout
====================================

Run 30 is the release run of release 4.0: a clean clone of commit 071becc with an empty build folder, which
built both outlines side by side (``make final gds`` at four threads each) and then ran, one outline after
the other, with sign-off's two configurations of each outline side by side at seven threads::

    make signoff SIGNOFF_ARGS=--release                    # released outline, build/flow
    make signoff SIGNOFF_ARGS=--release OUTLINE=compact    # compact outline, build/compact
    make handoff            make handoff OUTLINE=compact
    make handoff-bad        make handoff-bad OUTLINE=compact
    make own-checks-bad     make own-checks-bad OUTLINE=compact
    make report-gating GRADES="standard fast", for each outline

The released outline's final DEF equals run 22's byte for byte (MD5 38f1599b41d867a42d4736aa91e4848c), and
the compact outline's equals run 28's (MD5 bf6f27ae5fd62642e248b2f1da08cf4a). The compact trial's sign-off
pair (run 29) ran in the working checkout before the release run's sign-offs, so that no more than two
sign-offs ran at once. The lines are in ``runs/30_release_4_0_excerpt.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Released outline
     - Compact outline
   * - final DEF
     - run 22's, MD5 38f1599b41d867a42d4736aa91e4848c
     - run 28's, MD5 bf6f27ae5fd62642e248b2f1da08cf4a
   * - standard grade, release bars
     - SIGNOFF PASS, 30 checks, record 22 of 22
     - SIGNOFF PASS, 30 checks, record 22 of 22
   * - fast grade, release bars
     - SIGNOFF PASS, 30 checks, record 22 of 22
     - SIGNOFF PASS, 30 checks, record 22 of 22
   * - own checks at both grades (inside ``make signoff``)
     - PASS, exit 0 after 1,927 s
     - PASS, exit 0 after 2,093 s
   * - ``make handoff``
     - PASS (159 pins as in release 1.1's table, APB outputs 1,033.62 to 1,099.14 um)
     - PASS (159 pins as in the compact table, APB outputs 706.86 to 735.42 um, die and core as the compact outline sets)
   * - ``make handoff-bad``
     - PASS, every check failed on its bad inputs
     - PASS, the same, among them the abstract read with the other outline's settings and with no pin table
   * - ``make own-checks-bad``
     - PASS; the placed layout fails the compact target (53.6% against 67.5%)
     - PASS; the placed layout fails the released target (67.4% against 53%)
   * - ``make report-gating``
     - +2.762 / +2.005 ns setup, +0.251 ns hold
     - +1.744 / +0.987 ns setup, +0.214 ns hold

Every figure of the released outline equals run 26's (setup +1.090 and +0.333 ns, hold +0.055 ns, power
54.461 and 59.777 mW), and every figure of the compact outline equals run 28's (setup +1.082 and +0.325 ns,
hold +0.041 ns, power 54.152 and 59.442 mW). The tests of both outlines are sign-off's bench, gatesim,
coverage and mutants at both grades (18 of 18, 24 of 24, lines 98.3% and branches 96.1%, mutants 27 of 30
and 18 of 20 with the same five survivors), the lockstep against release 1.1 on each final netlist at both
periods, and the own checks.

CI (``.ci/run``, a clean clone of commit f01307b with an empty HOME) passed in 525 s, with the compact
configurations' lock and design checks and the compact floorplan check added.


Before and after
----------------

Release 3.1's figures are run 26's, the compact outline's run 28's and run 30's, which agree.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1 (released outline)
     - Release 4.0 compact outline
   * - die
     - 2,083.68 x 1,493.10 um, 3,111,143 um2
     - 1,870.56 x 1,330.56 um, 2,488,892 um2 (80.0%)
   * - core, less the keep-out
     - 2,063.52 x 1,470.42 um, 3,011,954 um2
     - 1,850.40 x 1,307.88 um, 2,397,814 um2
   * - utilization placed, final (target)
     - 53.6%, 55.8% (53%)
     - 67.4%, 70.4% (67.5%)
   * - rows outside the corridors, fill placed and final
     - 2,094,794 um2, 41.0% and 44.1%
     - 1,480,654 um2, 57.9% and 62.8%
   * - placement density
     - 0.60
     - 0.75
   * - wire length, final
     - 3.077 m
     - 2.996 m
   * - gcell edges over the adjusted capacity, routing stage's first global route
     - 982 edges by 3,241 tracks, all with free tracks
     - 2,095 edges by 6,184 tracks, all with free tracks
   * - setup, standard / fast grade
     - +1.090 / +0.333 ns
     - +1.082 / +0.325 ns
   * - hold, fast corner
     - +0.055 ns
     - +0.041 ns
   * - insertion, skew (sym, func)
     - 2.394 ns, 0.415 ns
     - 2.460 ns, 0.426 ns
   * - skew rx, pclk (func)
     - 0.183 ns, 0.063 ns
     - 0.247 ns, 0.048 ns
   * - insertion in shift (scan_clk on the sym tree), capture
     - 2.364 ns, 2.394 ns
     - 2.436 ns, 2.460 ns
   * - power standard: registers, clock tree, SRAMs, logic
     - 54.461 mW: 16.875, 13.534, 17.326, 6.726
     - 54.152 mW: 17.061, 12.924, 17.325, 6.843
   * - power fast
     - 59.777 mW: 18.495, 14.825, 19.059, 7.398
     - 59.442 mW: 18.700, 14.160, 19.057, 7.526
   * - static IR drop, VDD / VSS, standard grade
     - 0.051% / 0.059%
     - 0.074% / 0.054%
   * - chains
     - 6 x 999, 91, 289
     - the same
   * - spares in reach, pclk groups by u_apb
     - 6,290 of 6,290, 3
     - 6,290 of 6,290, 3
   * - cells
     - 48,920 synthesized (2,240 spare), cell area 924,497 um2
     - the same netlist, cell area 930,280 um2
   * - coefficient read setup, standard / fast
     - +1.128 / +0.371 ns
     - +1.135 / +0.378 ns
   * - clock-gating setup, standard / fast; hold
     - +2.762 / +2.005 ns; +0.251 ns
     - +1.744 / +0.987 ns; +0.214 ns

Pictures: ``runs/layout_compact.png`` (the compact final layout at the released picture's scale) and
``runs/congestion_3_1_4_0.png`` (both layouts' congestion from the routing stage's global route, at one
scale).
