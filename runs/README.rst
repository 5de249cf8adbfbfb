====
Runs
====

Each run that decided something has a record here. Slacks are in ns at the slow corner for setup
and the fast corner for hold, over all three modes, and area is the cell area in um2 without the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `01 <01_floorplan_first_top.rst>`_ first top, SRAMs only
     - GDS
     - none
     - 0
     - none
     - 0
     - 0
     - 33,292
   * - `02 <02_first_full_placement.rst>`_ first full RTL
     - clock tree
     - 1.05
     - 0
     - 0.10
     - not routed
     - not routed
     - 964,825 (after the tree)
   * - `03 <03_clock_tree.rst>`_ controllers at their roots
     - clock tree
     - 1.04
     - 0
     - 0.10
     - not routed
     - not routed
     - 896,105 (after the tree)
   * - `04 <04_first_signoff.rst>`_ first whole sign-off
     - GDS
     - 0.908
     - 0
     - 0.055
     - 0
     - 0
     - 900,340
   * - `05 <05_synthesis_clocks.rst>`_ tree clocks in synthesis, fresh build
     - GDS
     - 0.67
     - 0
     - 0.05
     - 0
     - 0
     - 882,437
   * - `06 <06_whole_signoff_eco.rst>`_ whole sign-off, then the ECO round
     - GDS and sign-off
     - 0.053 (0.431 after the ECO)
     - 0
     - 0.057 (0.071 after the ECO)
     - 0
     - 0
     - 882,437 (882,680 after the ECO)
   * - `07 <07_whole_signoff_record.rst>`_ whole sign-off on the ECO layout, recorded
     - GDS and sign-off
     - 0.431
     - 0
     - 0.071
     - 0
     - 0
     - 882,680
   * - `08 <08_whole_signoff_packed.rst>`_ whole sign-off on the frozen RTL, recorded
     - GDS and sign-off
     - 0.685
     - 0
     - 0.047
     - 0
     - 0
     - 883,070
   * - `09 <09_signoff_pass.rst>`_ whole sign-off with an empty pending list
     - SIGNOFF PASS
     - 0.685
     - 0
     - 0.047
     - 0
     - 0
     - 883,070
   * - `10 <10_closure_rebuild.rst>`_ closure rebuild of the implementation review, recorded
     - SIGNOFF PASS
     - 0.796
     - 0
     - 0.067
     - 0
     - 0
     - 879,309
   * - `11 <11_release.rst>`_ release 1.0 from a clean checkout
     - SIGNOFF PASS (release)
     - 0.834
     - 0
     - 0.044
     - 0
     - 0
     - 886,340
   * - `12 <12_eco_signoff.rst>`_ release 1.1 ECO on the release 1.0 layout, recorded
     - SIGNOFF PASS
     - 0.833
     - 0
     - 0.044
     - 0
     - 0 (extra rules too)
     - 887,017
   * - `13 <13_release_1_1.rst>`_ release 1.1 from a clean checkout
     - SIGNOFF PASS (release)
     - 0.833
     - 0
     - 0.044
     - 0
     - 0
     - 887,017
   * - `14 <14_power_baseline.rst>`_ release 1.1 rebuilt from 9c2d46d, power in the steady-state window
     - power check only
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - as run 13
     - 887,017
   * - `15 <15_gated_trials.rst>`_ trial trees, first layout with 121 clock gates
     - final views (not signed off)
     - 0.92
     - 0
     - 0.09
     - 0
     - 0 (router)
     - 888,492
   * - `16 <16_signoff_2_0.rst>`_ release 2.0 from RTL, 121 clock gates, release 1.1's pins, recorded
     - SIGNOFF PASS
     - 0.684
     - 0
     - 0.050
     - 0
     - 0
     - 888,737
   * - `17 <17_release_2_0.rst>`_ release 2.0 from a clean checkout
     - SIGNOFF PASS (release)
     - 0.684
     - 0
     - 0.050
     - 0
     - 0
     - 888,737
   * - `18 <18_spare_tables.rst>`_ release 2.1's spare group tables, three layouts
     - final views; the first signed off without the record (28 checks passed)
     - 0.77, 0.63, 0.59 (flow)
     - 0
     - 0.03 to 0.09 (flow)
     - 0
     - 0 (router)
     - 918,690 (first table)
   * - `19 <19_signoff_2_1.rst>`_ release 2.1 from RTL, 70 spare groups, recorded
     - SIGNOFF PASS
     - 0.505
     - 0
     - 0.047
     - 0
     - 0
     - 920,899
   * - `20 <20_trial_eco.rst>`_ trial metal-only ECO on release 2.1's layout (not released)
     - SIGNOFF PASS (trial configuration)
     - 0.506
     - 0
     - 0.047
     - 0
     - 0
     - 920,899
   * - `21 <21_release_2_1.rst>`_ release 2.1 from a clean checkout
     - SIGNOFF PASS (release)
     - 0.505
     - 0
     - 0.047
     - 0
     - 0
     - 920,899
   * - `22 <22_fast_grade.rst>`_ release 3.0's first layout, closed at 132 MHz, signed off at both grades
     - GDS; SIGNOFF PASS (standard), SIGNOFF FAIL (fast: bench ``apb`` with coverage, mutants and gatesim, now in ``tb/pending``)
     - 0.35 at 7.576 ns (flow); sign-off 0.333 at 7.576 ns, 1.090 at 8.333 ns
     - 0
     - 0.055
     - 0
     - 0 (extra rules too)
     - 924,497
   * - `23 <23_release_3_0.rst>`_ release 3.0 from a clean checkout, both grades
     - SIGNOFF PASS (standard, release); fast: every check but bench ``apb``, coverage, mutants and gatesim
     - 1.090 at 8.333 ns, 0.333 at 7.576 ns
     - 0
     - 0.055
     - 0
     - 0
     - 924,497
   * - `24 <24_trial_eco_3_0.rst>`_ trial metal-only ECO on release 3.0's layout (not released)
     - SIGNOFF PASS (trial configuration), SIGNOFF OPEN (fast twin: the same bench items)
     - 1.090 at 8.333 ns, 0.333 at 7.576 ns
     - 0
     - 0.043
     - 0
     - 0 (extra rules too)
     - 924,497
   * - `25 <25_bench_phase.rst>`_ testbench's block phase corrected, both grades on run 22's layout with ``--record``
     - SIGNOFF PASS (standard and fast), no pending row
     - 1.090 at 8.333 ns, 0.333 at 7.576 ns
     - 0
     - 0.055
     - 0
     - 0
     - 924,497
   * - `26 <26_release_3_1.rst>`_ release 3.1 from a clean checkout, both grades
     - SIGNOFF PASS (standard and fast, release bars)
     - 1.090 at 8.333 ns, 0.333 at 7.576 ns
     - 0
     - 0.055
     - 0
     - 0
     - 924,497
   * - `27 <27_trial_eco_3_1.rst>`_ trial metal-only ECO on release 3.1's layout with the corrected bench (not released)
     - SIGNOFF PASS (trial configuration and its fast twin)
     - 1.090 at 8.333 ns, 0.333 at 7.576 ns
     - 0
     - 0.043
     - 0
     - 0
     - 924,497
   * - `28 <28_compact_outline.rst>`_ compact outline of release 4.0: floorplans tried, power closed by placement density, SIGNOFF PASS at both grades with --record
     - SIGNOFF PASS (compact standard and fast)
     - 1.082 at 8.333 ns, 0.325 at 7.576 ns
     - 0
     - 0.041
     - 0
     - 0
     - 930,280
   * - `29 <29_trial_eco_compact.rst>`_ trial metal-only ECO on the compact layout, compact twins of both trial configurations (not released)
     - SIGNOFF PASS (compact trial configuration and its fast twin)
     - 1.082 at 8.333 ns, 0.325 at 7.576 ns
     - 0
     - 0.041
     - 0
     - 0
     - 930,280
   * - `30 <30_release_4_0.rst>`_ release 4.0 from a clean checkout: both outlines, four configurations with the release bars
     - SIGNOFF PASS (released standard and fast, compact standard and fast, release bars)
     - released 1.090 and 0.333, compact 1.082 and 0.325
     - 0
     - released 0.055, compact 0.041
     - 0
     - 0
     - 924,497 and 930,280
   * - `31 <31_bench_gaps.rst>`_ bench gaps of release 4.1: clear under FREEZE in ``converge``, the late-clear copy, proofs of mutants 101 and 107
     - SIGNOFF PARTIAL (lock, design, bench, coverage, mutants, gatesim at both grades)
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 30
   * - 32 chip feed at the TopMetal2 crossings and the one-edge bound, power and ir checks only (record in ``runs/32_feed_excerpt.txt``)
     - SIGNOFF PARTIAL (power, ir)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 924,497 and 930,280
   * - `33 <33_fill_density.rst>`_ density measured on release 4.0, fill rules and fill stage, fill-aware power of the compact outline
     - fill stage, kit's density deck, fill-aware power and slack
     - compact with fill: 1.004 at 8.333 ns, 0.247 at 7.576 ns
     - 0
     - compact with fill 0.037
     - 0
     - density: TM2.c only
     - 930,280
   * - `34 <34_density_signoff.rst>`_ density configurations on the filled layouts with --record, router check and filler spacing mended, scratch fill
     - SIGNOFF FAIL (routing on fill obstructions, M4Fil.b and M5Fil.b), then routing and filler rules PASS
     - released 1.090, compact 1.082 (sign-off, no fill); with fill 0.903 and 1.004
     - 0
     - released 0.055, compact 0.041
     - 0
     - 20 filler-space markers, then 0
     - 924,497 and 930,280
   * - `35 <35_trial_from_fill.rst>`_ trial change from the filled databases, trial configurations with --record, the bound on the filled layouts
     - SIGNOFF PASS (both outlines' trial configurations and their fast twins)
     - released 1.090 and 0.333, compact 1.082 and 0.325
     - 0
     - released 0.043, compact 0.041
     - 0
     - 0
     - 924,497 and 930,280
   * - `36 <36_reset_mends.rst>`_ block start, CLEAR and overrun after resets, reset crossings, scan_en hold side (RTL, bench and checks)
     - bench at both grades, reset-crossing check, lockstep
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as run 37
   * - `37 <37_layout_4_1.rst>`_ release 4.1's layouts from RTL, both outlines, filled, signed off at both grades
     - SIGNOFF PASS (``--record`` on both outlines, release bars on the released outline)
     - released 0.994 and 0.237, compact 0.953 and 0.196
     - 0
     - released 0.049, compact 0.047
     - 0
     - 0
     - 931,426 and 931,446
   * - `38 <38_overrun_mends.rst>`_ overrun spacing and crossing mends; five layouts from RTL, layout C (released) and E (compact) kept
     - sign-off figure checks with ``--record`` at both grades; layout A released in full, SIGNOFF PASS
     - released 0.973 and 0.216, compact 1.105 and 0.348 (layout C)
     - 0
     - released 0.041, compact 0.062
     - 0
     - not run (layout A: 0)
     - 928,312 and 931,156
   * - `39 <39_release_4_1.rst>`_ release 4.1 from clean checkouts, release bars
     - SIGNOFF PASS at both grades on both outlines, own checks pass
     - released 0.973 and 0.216, compact 1.105 and 0.348
     - 0
     - released 0.041, compact 0.062
     - 0
     - 0
     - 928,312 and 931,156

