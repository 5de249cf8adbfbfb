=================
17 Release 2.0
=================

Run 17 is the release run of release 2.0. A clean clone of commit 83b3221 stood beside the lock with an empty
build folder (a link to a new folder under /var/cache), and ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` built the layout from RTL to GDS and gave ``SIGNOFF PASS`` with the release bars: 30 checks
passed, lock, goals and record among them (22 of 22 figures within 2% of ``runs/signoff.csv``), and frozen,
rebuilt, levels and faults had nothing to judge. Every own check passed, the lockstep run of the final netlist
against release 1.1's RTL on three seeds among them, and the command exited 0 after 32 minutes 41 seconds.
``make handoff`` then built the views in 19 minutes 5 seconds and passed its LEF check (every pin as in
release 1.1's table) and its Liberty and SDC read-back checks. The lines are in
``17_release_2_0_excerpt.txt``. The final DEF is byte for byte the one of run 16, so every figure of run 16
holds for this layout. The release run leaves the kit's extra DRC rules out at this size; run 16 ran all 862
rules on the same layout and found nothing.

The clock-gating slack below was read after the release run with ``make report-gating`` (commit 673627c) on
run 16's layout, which is the same, and without sign-off's 5% derate. Sign-off's setup and hold checks, with
the derate, take the gates' enables among all their endpoints and passed.

Before and after
----------------

Release 1.1's figures are those of its release run (run 13), and its power that of run 14 in the same
steady-state window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (run 17)
   * - Verdict
     - SIGNOFF PASS, release bars, 31 checks (ECO configuration)
     - SIGNOFF PASS, release bars, 30 checks
   * - Power in the window
     - 84.108 mW
     - 52.721 mW (37.3% below, goal at most 63.081 mW)
   * - Registers, clock tree, SRAMs, logic
     - 36.39, 19.89, 17.42, 10.41 mW
     - 16.32, 12.41, 17.32, 6.67 mW
   * - ``u_bin``, ``u_tf``, ``u_dec``, ``u_seq``, ``u_ups`` and ``u_ups_rx``
     - 29.16, 22.21, 5.41, 3.98, 3.41 mW
     - 8.53, 16.22, 4.84, 1.22, 1.91 mW
   * - Transform banks, other SRAMs
     - 14.69, 3.23 mW
     - 14.65, 3.18 mW
   * - Clock gates, registers behind them
     - 6 in the controllers, none on registers
     - 121 in 99 enable groups, 5,288 of 6,279 registers
   * - Synthesized cells, cell area
     - 48,423, 887,017 um2
     - 46,022, 888,737 um2
   * - Utilization, placed and final
     - 53.1% (release 1.0's placement), 54.6%
     - 52.5%, 54.6%
   * - Setup slack, func and capture, slow corner
     - +0.833 ns
     - +0.684 ns
   * - Setup slack, shift, slow corner
     - +2.199 ns
     - +2.553 ns
   * - Hold slack, fast corner (slow corner)
     - +0.044 ns (+0.282 ns)
     - +0.050 ns (+0.289 ns)
   * - Clock-gating setup (slow) and hold (fast), func and capture
     - no register gates
     - +3.109 ns and +0.269 ns
   * - sym tree: insertion, skew (func; shift)
     - 2.120 ns, 0.535 ns; 2.137 ns, 0.535 ns
     - 2.517 ns, 0.427 ns; 2.434 ns, 0.427 ns
   * - rx tree: insertion, skew (func; shift)
     - 1.366 ns, 0.386 ns; 2.042 ns, 0.386 ns
     - 1.105 ns, 0.252 ns; 2.260 ns, 0.252 ns
   * - pclk tree: insertion, skew (func; shift)
     - 1.260 ns, 0.036 ns; 2.035 ns, 0.036 ns
     - 1.244 ns, 0.014 ns; 2.251 ns, 0.014 ns
   * - Scan chains
     - 6 sym of 988 or 989, rx 81, pclk 281
     - 6 sym of 978 or 979, rx 81, pclk 281
   * - scan_en worst arrival (budgets 5.0 and 25.0 ns)
     - 2.440 ns over 6,298 pins
     - 2.886 ns over 6,375 pins
   * - Static IR drop, VDD and VSS
     - 0.055%, 0.058%
     - 0.067%, 0.116%
   * - Capture mask rows
     - 1,040 of 6,292
     - 1,105 of 6,234
   * - Pins
     - 159
     - 159, each as in release 1.1's table
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The layout picture of release 2.0 is ``runs/layout.png``. The floorplan draws each unit to the region that
it has in release 1.1.

Not run or not checked here: DRC's density rules, IR drop with the chip's bumps, and glitch power (the
activity comes from a simulation without cell delays).
