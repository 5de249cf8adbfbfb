=======================================
26 Release 3.1 from a clean checkout
=======================================

Run 26 is the release run of release 3.1: a clean clone of commit a0319a4 with an empty build folder, at
the flow's eight threads and sign-off's seven, which ran::

    make signoff SIGNOFF_ARGS=--release
    make handoff
    make handoff-bad
    make report-gating GRADES="standard fast"
    make own-checks-bad
    make check-apb-bad
    make probe-phase
    make probe-phase-before

``make signoff`` built the layout from RTL (synthesis to GDS), and its final DEF equals run 22's byte for
byte (MD5 38f1599b41d867a42d4736aa91e4848c), so release 3.1's layout is release 3.0's. It then ran both
configurations side by side and the own checks at both grades, and exited 0 after 2,102 s. The lines are
in ``runs/26_release_3_1_excerpt.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0, run 23
     - Release 3.1, run 26
   * - final DEF
     - run 22's
     - run 22's, equal
   * - standard grade, release bars
     - SIGNOFF PASS, 30 checks, record 22 of 22
     - SIGNOFF PASS, 30 checks, record 22 of 22
   * - fast grade, release bars
     - SIGNOFF FAIL, 26 checks passed; bench, coverage, mutants and gatesim failed
     - SIGNOFF PASS, 30 checks, record 22 of 22
   * - bench, twelve runs on the RTL, standard / fast
     - 18 of 18 / 17 of 18 (``apb``)
     - 18 of 18 / 18 of 18
   * - gatesim, both netlists, standard / fast
     - 24 of 24 / 22 of 24 (``apb``)
     - 24 of 24 / 24 of 24
   * - coverage, lines and branches, standard / fast
     - 98.3%, 96.1% / not run
     - 98.3%, 96.1% / 98.3%, 96.1%
   * - mutants, all and control, standard / fast
     - 27 of 30, 18 of 20 / not run
     - 27 of 30, 18 of 20 / 27 of 30, 18 of 20 (survivors 8, 18, 21, 101, 107 at both)
   * - lockstep against release 1.1, final netlist
     - seeds 1 to 3 at 8.333 ns
     - seeds 1 to 3 at 8.333 ns and at 7.576 ns
   * - ``make signoff`` exit
     - 2
     - 0
   * - ``make handoff``
     - PASS
     - PASS, with the clock-to-output arcs taken over all of a port's paths

Every figure of timing, power, IR drop, clocks and size is unchanged, since the layout is the same: setup
+1.090 ns at 8.333 ns and +0.333 ns at 7.576 ns, hold +0.055 ns, power 54.461 mW and 59.777 mW, 48,920
synthesized cells, cell area 924,500 um2, sym insertion 2.394 ns and skew 0.415 ns.

Release 3.0's commit beside today's lock (which holds only the two limits files) passes sign-off's lock
check at both grades, so a sign-off of it gives run 23's verdicts.

Own checks and bad inputs
-------------------------

- The own checks passed at both grades inside ``make signoff``: chains (6 x 999, 91, 289), shift, the
  four-state reset, utilization, gates, the lockstep on the final netlist at both periods, spares, cell
  models, CTRL.CLEAR (two clears at each grade), and at each grade clocks, scan_en, controllers, reset
  recovery and the coefficient read (+1.128 ns and +0.371 ns).
- ``make handoff`` passed: the LEF check, the six Liberty models within their tolerance (clock-to-output
  arcs within 6.9 ps of flat timing, now taken over all of each port's paths), both grades' self-contained
  constraints reading back within 10 ps, the models written again from both grades equal to the flow's,
  and 44 minimum periods within their grade's period. ``make handoff-bad`` failed every check on its bad
  input, among them the func model with ``apb_irq``'s rising arc lowered by 25 ps (model 1.984 ns, flat
  2.008 ns).
- ``make report-gating`` at both grades on this clone's parasitics: setup +2.762 ns (standard) and +2.005 ns
  (fast) at the slow corner, hold +0.251 ns at the fast corner, over the 121 gates.
- ``make own-checks-bad`` passed in this clone: every own check failed on its bad input.
- ``make check-apb-bad`` passed: the design passes the ``apb`` run at both grades, and the four bad copies
  fail it at both.
- ``make probe-phase`` and ``probe-phase-before`` gave the tables of the verification note (Release 3.1):
  every block start agrees with the corrected bench at both grades, and release 3.0's bench is 44 samples
  off the design's in the ``apb`` run at 7.576 ns.

Not run here: DRC's density rules and the kit's extra DRC rules (run 22 ran the latter on the same GDS), and
IR drop with real supply bumps. The trial's sign-off ran from its own clean clone (run 27).

CI
--

``.ci/run`` (``make ci``, now with the fast configuration's bench, ``make check-apb-bad`` and the lockstep
check at both periods) passed from a clean clone of commit 20dbabd with an empty HOME in 6 min 50 s, and
again at e1cbf90, with ``make check-bench-bad`` added, in 6 min 30 s. The
bench's twelve runs took 44 s in all, over the 40 s that sign-off advises for gatesim and mutants, as since
release 2.0.
