=====================================
06 Whole sign-off and the ECO round
=====================================

We ran ``make signoff`` on the layout of run 05, which was built from the current RTL. The run went
through every check with 8 threads and without ``--record``, because checks outside the pending list
failed. The verdict lines are kept in ``06_signoff_excerpt.txt``.

Result
======

The verdict was ``SIGNOFF FAIL``: 27 checks passed, among them slack in all three modes at all three
corners, clocks, crossings, equivalence, gate-level simulation, mutants, IR drop (0.06% with ideal
supplies at the TopMetal1 pins), DRC (no violation, 1,662 s) and LVS. ``electrical`` failed, and
``rtl`` and ``record`` are open. ``make signoff`` then ran the own checks, which all passed, and
failed on the verdict as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run (layout of run 05)
     - After the ECO round
   * - setup slack, all modes, slow corner (ns)
     - 0.053
     - 0.431
   * - hold slack, all modes, fast corner (ns)
     - 0.057
     - 0.071
   * - slew and load misses at the slow corner
     - 9 slew, 2 load
     - 0
   * - cell area (um2)
     - 882,437
     - 882,680
   * - wire length (um)
     - 2,997,476
     - 2,974,200

The figures after the ECO round come from a partial run (electrical, slack, clocks, routing, antenna,
placement, then DRC and LVS) on the layout that the flow now gives. Sign-off's worst setup path on
the whole run ran from u_tf.g_unit[1].u_butterfly.s3_u_im[1] to out1[13], with 0.053 ns where the
flow's extraction gave 0.32 ns, again because of the larger capacitance at the slow corner.

Electrical misses
=================

The only check outside the pending list that failed was ``electrical``::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst _078330_/B2 2.68 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer4036/Y 316 fF (at most 300),
       fanout9713/X 306.9 fF (at most 300)

The flow saw none of these. Sign-off extracts the slow corner with the rules' capacitance times 1.12,
and these nets sat within that margin of their limits on the flow's own extraction. The ECO stage,
which until now only checked setup and hold, now also repairs slew and load with 20% of each limit in
hand. On this layout it added or resized 41 cells and rerouted 85 nets, with no router violation,
in 38 s. Setup slack at the flow's extraction rose from 0.32 to 0.58 ns. The partial sign-off run on
the result passed electrical (28 of 28 items), slack (54 of 54), clocks, routing, antenna and
placement.

Note that the flow's count of load misses includes the 64 data outputs of u_coef, whose view in the
flow platform gives a load limit of 6.4e-14 pF. The ECO's count leaves the SRAM pins out, and
sign-off does not flag them.

What is open
============

- ``rtl`` fails on 1,047 registers with 866 undecided (see run 05). It is listed.
- ``record``: runs/signoff.csv is not written, because the run had an unlisted failure.
- The whole run judged the layout before the ECO round. On the ECO layout the partial runs passed
  DRC (no violation) and LVS as well, and the other checks were not repeated there.
- The own checks (clocks, chains, scan shift, controllers, reset, utilization) passed on both
  layouts. On the ECO layout sym_clk has 2.012 to 2.478 ns of insertion and 0.466 ns of skew.
