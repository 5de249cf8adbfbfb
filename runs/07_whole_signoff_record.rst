=====================================
07 Whole sign-off on the ECO layout
=====================================

We ran ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 06 after its ECO round, built from the
RTL of commit 17cf3c6 and the flow of commit 840041b. The verdict lines are kept in
``07_signoff_excerpt.txt``.

Result
======

The verdict was ``SIGNOFF FAIL`` with 28 checks passed. ``electrical``, which failed in run 06, passes
(28 of 28 items), and so do slack in all three modes at every corner, clocks, crossings, equivalence,
gate-level simulation, mutants, IR drop, DRC (no violation, 1,605 s) and LVS. ``rtl`` stayed open on
its pending row. ``record`` failed only because its pending row had nothing under it any more, since this
run wrote ``runs/signoff.csv``. The row is now removed. The own checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (before the ECO round)
     - Run 07
   * - setup slack, all modes (ns)
     - 0.053
     - 0.431
   * - hold slack, all modes (ns)
     - 0.057
     - 0.071
   * - electrical misses
     - 9 slew, 2 load
     - 0
   * - cell area (um2)
     - 882,437
     - 882,680
   * - power (mW)
     -
     - 83.1
   * - synthesized cells
     - 48,500
     - 48,500

The rtl check
=============

``rtl`` reported 1,047 registers whose next state differs from the RTL, in u_bin and u_tf, while
``equiv``, gate-level simulation and our own equivalence run passed. Synthesizing ec_tf and ec_bin alone
and running the check on each showed the cause. The check pairs registers by name, and for an unpacked
one-bit array (``logic stage_valid [9]``) its reader puts element 0 in the top bit of one wire, while
synthesis names the bits by element. ``stage_valid[0]`` on one side is therefore ``stage_valid[8]`` on
the other, and the check compared stage k with stage N-1-k. Every other register in the list reads one
of these flags. The ``x Const`` in our reference comes from multiplexers whose selects cover every case,
and it plays no part.

Commit b30e20d declares those flag arrays (``stage_valid``, ``stage_unit``, ``stage_single``,
``stage_bin0`` and the decode flags in u_tf, ``lane_valid`` in the bin datapath) as packed vectors. The
check then passes on each unit alone. The transform and bin unit tests and all twelve testbench runs
pass on the changed RTL. The layout of this run predates that change.
