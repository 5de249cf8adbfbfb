======================================================================================
31 Bench gaps of release 4.1: clear under FREEZE, a late-clear copy, two mutant proofs
======================================================================================

Run 31 closes the bench gaps that release 3.1's review left open, on release 4.0's RTL, which did not change.
The ``converge`` run gains a check of the coefficients right after a clear, ``make check-apb-bad`` gains a
bad copy that clears a block late, and mutants 101 and 107 are answered by proofs. Sign-off's bench groups
then ran at both grades, one after the other at four threads each::

    signoff run signoff/dragonera_ec.toml --only lock,design,bench,mutants,coverage,gatesim -j 4
    signoff run signoff/dragonera_ec_fast.toml --only lock,design,bench,mutants,coverage,gatesim -j 4

Cause
-----

The ``apb`` run checks that CTRL.CLEAR reads 1 through the clearing block's bin pass and 0 at the next block
end, but its transmitter is silent, so the coefficients are zero before and after every clear. ``collide``
reads the coefficients three blocks after its clear. A copy of the design whose u_bin takes the clear one bin
pass late, with CTRL.CLEAR falling at the normal time, passes both runs at both grades. ``config`` fails on it,
but only through the model's words in the block whose snapshot carries the case's clear.

Sign-off's draw has left mutants 8, 18, 21, 101 and 107 standing at both grades since release 3.1. A
thirteenth bench run would fail sign-off's design check, so every change had to go into an existing run or
into a proof.

Fix
---

The bench diff against release 4.0 (``git diff -- tb/``) has two hunks, and no line of an existing check
changed:

.. list-table::
   :header-rows: 1

   * - Hunk
     - Change
     - What it checks
   * - ``@@ -2560 +2560,81 @@``, new section CLEAR UNDER FREEZE before ``test_converge``
     - ``FROZEN_WRITE`` (sample 32 of a block) and ``FROZEN_BIN`` (bins 3, 17, 31 and 45)
     - the writes fall mid-block, and eight coefficients of both partitions are read
   * -
     - ``read_frozen``
     - reads the eight coefficients and fails on a zero one where they must be adapted, and on a nonzero one
       where they must be cleared
   * -
     - ``check_frozen_clear``, first part
     - CTRL written with ENABLE and FREEZE, and two block ends later the eight coefficients are nonzero
   * -
     - ``check_frozen_clear``, the clear
     - CTRL written with ENABLE, FREEZE and CLEAR at sample 32, at least a sample period from both snapshot
       windows (the ``apb`` run's ``window_gap``)
   * -
     - ``check_frozen_clear``, after the bin pass
     - CTRL polled from the earliest end of the clearing block's bin pass (165 + 128P sym_clk cycles after
       its earliest start) until CLEAR reads 0, then CTRL must read ENABLE and FREEZE alone, the eight
       coefficients must read zero, and the last read must end before the bench's next block end
   * -
     - ``check_frozen_clear``, last part
     - two block ends later the eight coefficients still read zero, since FREEZE keeps them there
   * -
     - the comment of ``test_converge``
     - names the added step
   * - ``@@ -2566,0 +2647 @@``, ``test_converge``
     - ``check_frozen_clear()`` after ``check_residual()``
     - the step runs after the model comparison, so no compared word is affected

In ``tests/clear/clear.mk`` the target ``check-apb-bad`` gains the copy ``late_clear``, a sed copy of
``ec_seq`` in which u_bin's clear flag is taken from a register loaded at each bin pass start, so it reaches
u_bin one bin pass late while ``clear_done`` still follows the first. The design now runs ``converge`` as
well as ``apb`` at both grades as the reference, ``late_clear`` runs ``converge``, and each log is named after
its run and grade. The four existing copies, their seds and their verdicts are as they were.

``tests/mutants/`` holds the proofs of mutants 101 and 107, with ``mutants.mk`` for ``make
check-mutant-proofs`` and ``check-mutant-proofs-bad`` (verification note, Release 4.1: bench gaps).

Results
-------

``make check-apb-bad check-bench-bad check-clear``, simulator with one thread a run:

.. code-block:: text

   PASS apb-bad reference at 8.333 ns: the apb run passes on the design
   PASS apb-bad reference at 7.576 ns: the apb run passes on the design
   PASS apb-bad reference at 8.333 ns: the converge run passes on the design
   PASS apb-bad reference at 7.576 ns: the converge run passes on the design
   PASS apb-bad no_start at 8.333 ns: the apb run fails, first ERROR at 181593.3 ns: CTRL before the clear's bin pass: read 00000000 from 004, expected 00000004 under mask ffffffff
   PASS apb-bad second_snapshot at 8.333 ns: the apb run fails, first ERROR at 192113.3 ns: CTRL after the clearing block: read 00000004 from 004, expected 00000000 under mask ffffffff
   PASS apb-bad early_fall at 8.333 ns: the apb run fails, first ERROR at 179493.3 ns: CTRL before the clear's bin pass: read 00000000 from 004, expected 00000004 under mask ffffffff
   PASS apb-bad bin_start at 8.333 ns: the apb run fails, first ERROR at 183033.3 ns: CTRL before the clear's bin pass: read 00000000 from 004, expected 00000004 under mask ffffffff
   PASS apb-bad late_clear at 8.333 ns: the converge run fails, first ERROR at 762133.3 ns: in the clearing block after its bin pass: coefficient 0/3 reads 000049bc 000067c1
   PASS apb-bad late_clear at 7.576 ns: the converge run fails, first ERROR at 692933.3 ns: in the clearing block after its bin pass: coefficient 0/3 reads 000049bc 000067c1
   PASS check-apb-bad
   PASS check-bench-bad
   PASS check-clear

The four older copies fail at 7.576 ns with the same messages as at 8.333 ns, and ``check-bench-bad`` and
``check-clear`` give release 3.1's lines. On ``late_clear`` CTRL.CLEAR reads 0 at 761,752 ns (standard) and
692,612 ns (fast), as on the design, and all eight coefficients still hold their adapted values. ``apb`` and
``collide`` pass on the copy at both grades, and ``config`` fails on it at sample 1,216 (block 19).

``make check-mutant-proofs`` and ``check-mutant-proofs-bad`` (``make -f Makefile -f
tests/mutants/mutants.mk``):

.. code-block:: text

   PASS bin_pass_end: PASS after 1 s
   PASS seq_load_start: PASS after 17 s
   PASS seq_load_half: PASS after 1087 s
   PASS check-mutant-proofs
   PASS bin_pass_end_bad: FAIL after 56 s, counterexample at step 542
   PASS seq_load_start_bad: FAIL after 1 s, counterexample at step 2
   PASS seq_load_half_bad: FAIL after 1 s, counterexample at step 8
   PASS check-mutant-proofs-bad

A second run of both targets, after a comment in ``seq_load_half.sv`` was reworded, gave the same verdicts,
with ``seq_load_start`` after 1,561 s and ``seq_load_half`` after 1,018 s. The time limit of each proof was
then raised from 2,400 s to 3,600 s.

Sign-off, standard grade:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 194 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  gatesim      24 of 24 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1719 s
   figures: bench_block_cycles=1026 bench_latency_samples=96
   SIGNOFF PARTIAL dragonera_ec (not signed off): 6 passed; not run: size, equiv, rtl, ...

Sign-off, fast grade:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 242 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 1441 s
   PASS  mutants      2 of 2 items passed, 1616 s
   figures: bench_block_cycles=1026 bench_latency_samples=96
   SIGNOFF PARTIAL dragonera_ec_fast (not signed off): 6 passed; not run: size, equiv, rtl, ...

Both grades drew the same mutants as release 4.0 and caught the same ones:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught first by
     - Survived
     - Proved equivalent by sign-off
   * - all modules, 0 to 30
     - ``workload``: 0 to 7, 9, 12 to 15, 17, 20, 22 to 30; ``scan``: 10, 11; ``apb``: 16
     - 8, 18, 21
     - 19
   * - control logic, 90 to 111
     - ``workload``: 90 to 95, 97, 99, 100, 108 to 111; ``scan``: 105, 106; ``apb`` (standard) or
       ``config`` (fast): 102, 104; ``config``: 103
     - 101, 107
     - 96, 98

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 4.0 (run 30)
     - Run 31
   * - bench runs in ``design.json``
     - 12
     - 12
   * - ``converge``, simulated time
     - 705 us
     - 784 us
   * - the twelve runs together, sign-off's sum of wall times
     - 30 s (the last standard sign-off before the change)
     - 46 s (standard), 42 s (fast), on a machine loaded by other sign-offs
   * - copies in ``make check-apb-bad``
     - 4, all on ``apb``
     - 5, ``late_clear`` on ``converge``
   * - coverage, lines and branches
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - survivors without an answer
     - 8, 18, 21, 101, 107
     - 8, 21 (18 since release 2.1 by the bin unit bench's sweep, 101 and 107 by proof)
   * - gatesim
     - 24 of 24
     - 24 of 24

Failed or unchecked
-------------------

- The first standard-grade sign-off stopped during the mutant check, with no verdict and no message in its
  log, and was run again from the start. The figures above are the second run's.
- Both sign-off notes on the runs' total time stand. The change adds 79 us of simulated time to ``converge``,
  and the rest of the rise over release 4.0's 30 s came with the machine's load (about 19 on 15 cores).
- ``tests/mutants/mutants.mk`` is not included by the Makefile in this change, so its two targets ran with a
  second ``-f``. ``seq_load_half`` takes about 17 minutes and ``seq_load_start`` up to 26, so the proofs
  belong outside CI.
- The equivalence checker left mutant 101 undecided on u_bin (421 s from any start state, 9,288 compare points
  open after 300 s from the reset), while it passed the unmutated unit both ways. Its mode that compares both
  designs only after the reset reported the unmutated unit itself as different, and was not used further.
- Mutants 8 and 21 stay listed, with the reasons in the verification note.
- Sign-off's layout, timing and deck groups were not run. The RTL and the layout did not change.
