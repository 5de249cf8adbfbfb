=================
21 Release 2.1
=================

Run 21 is the release run of release 2.1. A clean clone of commit 7ed42dc stood beside the lock with an empty
build folder (a link to a new folder under /var/cache), and ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff

``make signoff`` built the layout from RTL to GDS and gave ``SIGNOFF PASS`` with the release bars: 30 checks
passed, lock, goals and record among them (22 of 22 figures within 2% of ``runs/signoff.csv``), and frozen,
rebuilt, levels and faults had nothing to judge. Every own check passed, the spare check, the cell models'
check and the lockstep run of the final netlist against release 1.1's RTL on three seeds among them, and the
command exited 0 after 31 minutes 41 seconds. ``make handoff`` then built the views in 18 minutes 54 seconds
and passed its LEF check (every pin as in release 1.1's table) and its Liberty and SDC read-back checks. The
lines are in ``21_release_2_1_excerpt.txt``. The final DEF is byte for byte the one of run 19, so every figure
of run 19 holds for this layout. The release run leaves the kit's extra DRC rules out at this size, and they
were not run on release 2.1 otherwise.

On the same commit, ``make ci`` passed in a clean clone with an empty HOME in 6 minutes 10 seconds, and ``make
own-checks-bad`` passed on run 19's layout, every own check failing on its bad input, the new spare and cell
model checks included. Release 2.0's layout was built again from its commit (83b3221) in a folder of its own
with ``make final``, and its final DEF equals the one of runs 16 and 17 byte for byte.

Before and after
----------------

Release 2.0's figures are those of run 16, whose final DEF is also run 17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs 16 and 17)
     - Release 2.1 (runs 19 and 21)
   * - Verdict
     - SIGNOFF PASS, release bars, 30 checks
     - SIGNOFF PASS, release bars, 30 checks
   * - Synthesized cells, cell area
     - 46,022, 888,737 um2
     - 48,213, 920,899 um2
   * - Spare groups and cells
     - none
     - 70 groups (61 sym, 5 rx, 4 pclk), 2,240 cells, 28,504 um2, 140 flops
   * - Utilization, placed and final (53% at release 1.0's freeze)
     - 52.5%, 54.6%
     - 53.5%, 55.7%
   * - Setup, func and capture: slow, typical, fast corner
     - +0.684, +3.605, +4.082 ns
     - +0.505, +3.438, +4.040 ns
   * - Setup, shift: slow, typical, fast corner
     - +2.553, +4.341, +5.339 ns
     - +3.076, +4.618, +5.489 ns
   * - Hold, func and capture: slow, typical, fast corner
     - +0.289, +0.149, +0.050 ns
     - +0.292, +0.164, +0.047 ns
   * - Hold, shift: slow, typical, fast corner
     - +0.299, +0.168, +0.050 ns
     - +0.292, +0.164, +0.060 ns
   * - Clock-gating setup (slow) and hold (fast) at the 121 gates
     - +3.109, +0.269 ns
     - +1.352, +0.235 ns
   * - Insertion and skew, sym tree (func and capture; shift on scan_clk)
     - 2.517, 0.427 ns (2.434, 0.427 ns)
     - 2.490, 0.384 ns (2.457, 0.384 ns)
   * - Insertion and skew, rx tree (func and capture; shift on scan_clk)
     - 1.105, 0.252 ns (2.260, 0.252 ns)
     - 1.109, 0.260 ns (2.339, 0.260 ns)
   * - Insertion and skew, pclk tree (func; shift and capture on scan_clk)
     - 1.244, 0.014 ns (2.251, 0.014 ns)
     - 1.160, 0.034 ns (2.363, 0.024 ns)
   * - Scan chains
     - 6 sym of 978 or 979, rx 81, pclk 281
     - 6 sym of 999, rx 91, pclk 289
   * - Power in the window (goal at most 63.081 mW)
     - 52.721 mW
     - 54.308 mW, spare cells 0.725 mW
   * - Registers, clock tree, logic, SRAMs
     - 16.33, 12.41, 6.67, 17.32 mW
     - 16.92, 13.48, 6.59, 17.32 mW
   * - Static IR drop, VDD and VSS
     - 0.067%, 0.116%
     - 0.054%, 0.040%
   * - Rows of the capture mask list
     - 1,105 of 6,234 registers
     - 1,104 of 6,374 registers
   * - Global route congestion report
     - 841 gcell edges, 3,605 tracks over capacity
     - 615 gcell edges, 2,232 tracks over capacity
   * - Wire length
     - 2.875e+06 um
     - 3.099e+06 um

The controllers' own flops are not in the tree rows above. Their insertion in shift is 2.304 and 2.357 ns
(u_occ_sym), 1.079 and 1.087 ns (u_occ_rx) and 1.240 and 1.126 ns (u_pclk_tm) in release 2.0 and 2.1.

Congestion
----------

The groups' effect was judged at global route, on the congestion report and the layout picture against
release 2.0's. ``congestion_2_0_2_1.png`` (written by ``scripts/congestion_map.py`` from the two layouts'
``5_congestion.rpt``) shades each 25 um tile by its congested gcell edges. Both layouts crowd at the ends of
the bank corridors and at the west ends of the channel and the south band, where release 2.0's placement
already packed the transform and the decimator, and release 2.1 has fewer edges over capacity at each. No hot
spot sits on a spare group, and the groups' tie
nets, each inside its block, add no route across the die. Every edge of both layouts has free tracks, and
detailed routing ended with no violation.

Not run: DRC's density rules, as in every release, and the kit's extra DRC rules. IR drop was taken with ideal
supplies at the TopMetal1 pins. The picture ``layout.png`` is of this layout.
