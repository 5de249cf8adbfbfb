=========================================
28 Compact outline: floorplan and closure
=========================================

Run 28 lays release 3.1's netlist out in the compact outline of release 4.0 and signs it off at both grades
with ``--record``. The RTL, SRAMs, constraints and limits are release 3.1's. Synthesis gives release 3.1's
netlist (48,929 cells with the buffers that the floorplan removes, 2,240 of them spare), and the released
outline, built with the same scripts, still gives run 22's final DEF byte for byte (MD5
38f1599b41d867a42d4736aa91e4848c) after every flow change of this run.

The compact die is 1,870.56 x 1,330.56 um (2,488,892 um2, goal at most 2,488,914 um2) around a core of 346
rows by 3,855 sites. The floorplan note derives it. Each attempt below ran the flow to the tree at eight
or seven threads, was judged at placement and on a global route of the tree's database (``make groute``,
``logs/4_groute.log`` and ``reports/4_groute_congestion.rpt``) with the congestion map and the layout
picture, and went on to detailed routing only with no overflow and setup met. Timing figures are the
flow's own, with the fast grade's constraints (7.576 ns), at the slow corner unless named.

Spare table
-----------

The released table cannot serve, since 15 of its groups lie outside the compact core. ``make spare-table
OUTLINE=compact`` placed the compact outline with the groups left to the placer (``FLOW_SPARES=placer``,
``build/spares/compact/layout``) and wrote ``flow/spare_groups_compact.csv`` from it, with each domain's count
taken from the 70 groups in that layout. Two first tries failed in the table script, and each fix is in the
committed settings:

- With the released 150 um margin round the rx registers, reach needed six rx groups for five in the
  netlist. At 120 um five cover it (the margin guards against a register moving between placements).
- With u_apb's region under u_coef, as in the released place, reach needed five pclk groups. The pclk
  region moved under the APB pins, between u_xdl and u_coef, and the region no longer keeps groups out of
  itself (only the clock controllers' own small regions do). Then three groups reach u_apb, and four do
  in all.

The script gave 61 sym groups (52 for reach, 9 where sym registers are densest), 5 rx and 4 pclk (3 for
reach, 1 surplus).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed setup (ns)
     - Global route
     - Final setup / fast hold (ns)
     - Kept
   * - a1
     - released shares (channel 36%, north band 38%), 60 um corridors and queue gap, pclk region
       240 um under the APB pins
     - +0.22
     - 2,772 edges over the adjusted capacity by 7,336 tracks, all with free tracks; setup +0.08
     - +0.26 / +0.09
     - base
   * - a2
     - corridors 76.8 um, pclk region 180 um
     - +0.21
     - 1,675 edges by 5,906 tracks; setup -0.87 at one endpoint
     - +0.13 / +0.09
     - no
   * - a3
     - a1 with setup repair behind the tree aiming 0.1 ns above zero
     - +0.22
     - as a1
     - +0.26 / +0.09
     - no
   * - a4
     - setup repair aiming 0.4 ns above zero
     - +0.22
     - as a1
     - +0.35 / +0.09, 11 slew and load misses
     - in part
   * - a5
     - a4 with a second ECO round, pins from a table
     - +0.22
     - 2,840 edges by 7,367 tracks (routing stage)
     - +0.35 / +0.09, no miss; 55.34 mW
     - in part
   * - e1, e3, e4, e6
     - power trials: setup margin 0.1 or 0.2, power recovery, placement density 0.70
     - +0.20 to +0.22
     - 3,429 to 3,743 edges at 0.70
     - 54.65 to 55.39 mW
     - no
   * - final (e5)
     - a5 with placement density 0.75, the APB outputs side by side
     - +0.21
     - 2,095 edges by 6,184 tracks (routing stage)
     - +0.38 / +0.09, no miss; 54.15 mW
     - yes

What each showed:

- a1. The congestion map (``scripts/congestion_map.py``) lay at the four corridor ends, at the west ends
  of the bank rows and along the east end of the channel and u_bin's east edge, where u_tf fills the
  385 um beside the bank rows. The layout picture showed the bands evenly filled. ``make report-bands`` on
  the placed layout gives 59.1% in the south band, 60.9% in the channel and 56.2% in the north band
  (41.0% over all rows released, 58.2% compact), so no band needs a larger share. A part of u_apb's 240 um
  region stays empty, since the region holds only 19,000 um2 of cells and keeps others out. a1 closed with
  +0.26 ns, less than the released outline's +0.35 ns in the same figure, at two u_bin multiplier paths
  (``u_leak_mul``, ``u_square_mul``).
- a2 widened both corridors by 16.8 um for their ends and shrank the pclk region. The congested edges fell
  from 2,042 to 979 on the map, and the east-end congestion went away, but setup fell to +0.13 ns inside
  u_tf's butterflies (``s3_p_im`` to ``out0``), and the corridor ends stayed the worst tiles. Not kept.
- a3 and a4. Setup repair behind the tree (tree, routing and ECO stages) aims at a margin that each outline
  sets: none released, so its commands and layout are as before. 0.1 ns changed nothing, since every path
  already had more. 0.4 ns gave +0.35 ns, the released outline's margin at the fast grade. But the ECO
  round's setup repair put small inverters (``rebuffer*``, sg13g2_inv_1) on new nets that, once routed,
  detour round the bank rows: ``rebuffer2853`` drives five loads 770 um away through the corridor. The
  flow's own count after the round was 11 slew and load misses, and a sign-off probe failed electrical at
  both grades (slew 3.205 ns against 2.507 ns at ``_061978_/A``, load 485.5 fF against 300 fF at
  ``rebuffer2853/Y``). The probe was stopped after its other 24 checks had passed.
- a5. The ECO stage now runs a second repair round on the extracted wires, with the limits alone, when
  the first leaves a miss in an outline with a setup margin. It changed 15 cells and rerouted 28 nets, and
  left no miss. The pins, first placed by the pin script on release 1.1's edges and stretches, are now
  read from ``flow/pins_compact.csv``, written from the compact final DEF by ``make pin-table`` (the
  script leaves some pins PLACED where the table makes all FIXED, so the layout differs from a4's in
  detail). sym_clk stands at the middle of the south edge, 5.2 um inside its free stretch. The first
  sign-off with ``--record`` on a5 passed 28 checks at each grade and failed its goals: 55.337 mW at
  120 MHz (goal at most 54.461) and 60.752 mW at 132 MHz (at most 59.777). ``make power-table`` put the
  excess against release 3.1 in the sym tree of u_bin and u_dec (+0.52 mW), u_tf's registers (+0.20 mW)
  and logic (+0.28 mW), and the final wire was 3.17 m against 3.08 m. The placer had spread the cells over
  rows that they fill to 58% (half-perimeter wire 2.47 m placed, against 2.45 m released).
- Power trials, each to sign-off's power check (``--only power,slack,electrical``): setup margin 0.1
  (55.39 mW), margin 0.2 with power recovery (``repair_timing -recover_power``, 55.19 mW at density 0.60
  and 54.78 mW at 0.70), and placement densities of 0.70 (54.65 mW, hold +0.008 ns) and 0.75. At 0.75 each
  unit packs tighter, the placed wire falls to 2.27 m
  and the final wire to 3.00 m, and the block draws 54.152 mW and 59.442 mW. Power recovery gained at
  most 0.2 mW and was left out of the flow.
- The hand-off's LEF check found ``apb_pready`` 94.92 um from the nearest APB output on a5, against
  the 20 um that the integration notes give. The pin script now keeps the 35 APB outputs side by side
  (706.86 to 735.42 um), and the compact pin table was written again from the final DEF.

Fast grade's paths at placement
-------------------------------

``make paths STAGE=3_place SCENE=func_slow SLACK_WINDOW=0.4`` on the final placed layouts, with the fast
grade's constraints that the flow times:

.. code-block:: text

   compact:   paths: func_slow at 3_place, 66 endpoints with setup slack under 0.4 ns
              units: u_coef -> u_bin     64 endpoints, worst 0.213 ns
              units: u_tf -> u_tf         1 endpoints, worst 0.352 ns
              units: u_bin -> u_bin       1 endpoints, worst 0.376 ns
   released:  paths: func_slow at 3_place, 69 endpoints with setup slack under 0.4 ns
              units: u_coef -> u_bin     64 endpoints, worst 0.152 ns
              units: u_tf -> u_tf         5 endpoints, worst 0.268 ns

The denser rows cost no unit its margin at placement. The coefficient read, whose 64 data outputs are
the closest paths in both outlines, stays the worst path after routing at both grades.

sym_clk at the middle
---------------------

The free stretch of the compact south edge between u_txh and u_usq ends 5.2 um past the die's middle.
The floorplan was run with the pin script at two more settings: corridors of 80.16 um (u_usq does not move,
since its gap to u_adcq is ``queue_gap``; sym_clk at 935.28 um, 5.20 um inside the stretch) and a queue gap
of 70.08 um, where the floorplan stopped as it must::

    Error: floorplan.tcl, 270 pins: the middle of the south edge (935.28 um) is outside its free stretch
    450.03 to 930.40 um; move u_usq with ::flow(queue_gap) rather than sym_clk

Sign-off with --record
----------------------

``make signoff OUTLINE=compact SIGNOFF_ARGS=--record`` on the final layout (final DEF MD5
bf6f27ae5fd62642e248b2f1da08cf4a) ran both compact configurations side by side at seven threads each, then
the own checks at both grades, and exited 0:

.. code-block:: text

   SIGNOFF PASS dragonera_ec_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dragonera_ec_compact_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS own-checks (standard fast)

The 40 figures were recorded in ``runs/signoff.csv``. Run 30's record compares them with release 3.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - die, goal at most 2,488,914 um2
     - 2,488,892 um2
     - 2,488,892 um2
   * - setup, func and capture (worst path)
     - +1.082 ns (``u_coef`` A_DOUT[32] into ``u_bin.coef_q[32]``)
     - +0.325 ns (the same)
   * - setup, shift
     - +3.250 ns
     - +2.550 ns
   * - hold, fast corner
     - +0.041 ns (``u_tf.g_stage[3].slot_single[0]`` into a scan input)
     - +0.041 ns
   * - power, goal at most 54.461 / 59.777 mW
     - 54.152 mW
     - 59.442 mW
   * - static IR drop, at most 3%
     - 0.074% VDD, 0.054% VSS
     - 0.082%, 0.059%
   * - latency, block cycles
     - 96, 1,026
     - 96, 1,026

The own checks passed at both grades: eight chains (6 x 999, 91, 289), the shift run, the four-state
reset of the RTL and the netlist, utilization (67.4% placed, against 67.5%; 70.4% final, not judged),
the gates, the lockstep against release 1.1 on the final netlist (seeds 1 to 3 at 8.333 and 7.576 ns),
the spares (6,290 of 6,290 registers in reach, three pclk groups within 200 um of u_apb's registers),
the cell models, CTRL.CLEAR, and at each grade the clocks (sym insertion 2.460 ns, skew 0.426 ns), scan_en
(3.742 ns worst), the controllers, the reset recovery (3.341 ns slack at 7.0 ns) and the coefficient read
(+1.135 ns and +0.378 ns). ``make report-gating OUTLINE=compact`` gives +1.744 ns setup and +0.214 ns hold
at the 121 gates' enables at the standard grade and +0.987 ns and +0.214 ns at the fast grade, against
+2.762, +2.005 and +0.251 ns released. ``make own-checks-bad OUTLINE=compact`` passed on a5's layout, with the placed
layout failing the released outline's 53% target.

Both sign-offs ran the kit's DRC deck with its extra rules (862 rules, no marker). Not run here: the
density rules and IR drop with real bumps. The fast grade's
setup, +0.325 ns, is 8 ps short of the released outline's +0.333 ns.
