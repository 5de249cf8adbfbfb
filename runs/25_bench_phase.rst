==============================================================
25 Bench block phase corrected, both grades on run 22's layout
==============================================================

Run 25 corrects the testbench's block phase and signs release 3.0's final layout (run 22's DEF, not rebuilt)
off at both grades with ``--record``. Nothing in the RTL, constraints, flow or spare table changed.

Cause
-----

The probe of release 3.0's bench (``make probe-phase-before``, a monitor bound into the bench) gave the
design's blocks starting at bench samples 64k + 1 at 8.333 ns and 64k + 2 at 7.576 ns. The bench drives one
sample before the rx side can take its first one after power-up at 7.576 ns, and that sample is not
counted. The bench set its origin one sample early after power-up and all resets, and the ``apb`` run took
its phase from the first exact word that it judged after the register sweep:

.. code-block:: text

   apb 8.333: design block starts ... design phase 1, block_phase 2
   apb 7.576: 67 design block starts, 60 placed by the bench's block_phase, 0 of them agree
   apb 7.576: design phase 2, block_phase 44 (offset 42)
   scan 8.333: rx_origin 0, design 1, 78 of 86 block starts disagree

So the run's "ADC block end" at the fast grade was 42 samples after the design's, and its CLEAR write
landed 9 samples before the design's next block start, which correctly took the clear. The scan run's
all-resets rounds fell -12.4 to 12.1 sym_clk cycles around the pointer crossing. The reset runs were
placed right, because the first exact word had overwritten their early origin before the stepped rounds.

Fix
---

- The interface states where blocks fall (Blocks in the sample stream) and the snapshot window at both
  grades (Configuration snapshot).
- The bench counts samples by that rule after every reset, moves its origin on at an overrun, and takes
  every run's phase from the origin. A changed block with an exact first or last word fails.
- The ``apb`` run writes CLEAR at samples 8 and 56 of a block, each at least a sample period from a
  snapshot window, polls until 165 + 128P sym_clk cycles after the clearing block's earliest start, and
  reads 0 at the next block end.
- The reset runs print their stepped resets' range, and ``make probe-phase`` gives it from the crossing.

The diff against release 3.0's bench (``git diff b77e257 4d8b866 -- tb/``), hunk by hunk:

.. list-table::
   :header-rows: 1

   * - Hunk
     - Change
     - Reason
   * - sample origin, beside the ADC driver
     - ``count_sample()`` counts a sample from the one driven on the second rx_clk edge after the release,
       moves ``rx_origin`` on at a sample under 12 rx_clk cycles after the last one counted, sets
       ``block_phase`` from the origin and notes the rx_clk edge that takes each block's last sample
     - the interface's block rule after every reset
   * - ``check_word``, ``power_up``, ``pulse_rx_reset``, ``reset_all_round``
     - the phase from the first exact word and the three origin assignments removed
     - the phase comes from the origin alone, never from a judged word
   * - block tally and ``expect_blocks``
     - the positions of exact words are kept per block, and a changed block with an exact first or last
       word fails
     - a judged block that straddles the design's boundary must fail
   * - ``test_collide``
     - its guard tests the latency instead of the phase
     - the phase is now always set, the latency is what the classing needs
   * - ``wait_rx_block_start``, ``wait_block_start``
     - both wait on the bench's block end from the origin
     - the reset runs' rounds are placed from the corrected origin
   * - stepped resets
     - each stepped round is noted and each reset run prints the range
     - the record gives the rounds' range
   * - ``apb`` run, ``check_clear``
     - the single write 2,000 ns after a block end is replaced by writes at samples 8 and 56, the window
       check, polls to the bin pass's earliest end and the read of 0 at the next block end
     - review rows 39 to 41
   * - ``eco/trial/bench.patch``
     - the trial's patch of the bench at its new line numbers
     - the same register added to the sweep

Results
-------

``make signoff SIGNOFF_ARGS=--record`` on run 22's layout, both configurations side by side at seven
threads, then the own checks at both grades (``runs/25_signoff_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22/23, fast grade
     - Run 25, fast grade
     - Run 25, standard grade
   * - verdict
     - FAIL (release), OPEN with ``tb/pending``
     - SIGNOFF PASS, 29 checks, no pending row
     - SIGNOFF PASS, 29 checks
   * - bench, twelve runs on the RTL
     - 17 of 18 items, ``apb`` fails
     - 18 of 18
     - 18 of 18
   * - gatesim, synthesized and final netlists
     - 22 of 24, ``apb`` fails on both
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - not run
     - 98.3%, 96.1%
     - 98.3%, 96.1%
   * - mutants, all and control
     - not run
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - setup, hold
     - +0.333 ns, +0.055 ns
     - +0.333 ns, +0.055 ns
     - +1.090 ns, +0.055 ns
   * - power
     - 59.78 mW
     - 59.78 mW
     - 54.46 mW

The recorded figures equal run 22's, so ``runs/signoff.csv`` did not change. The fast grade's survivors are
the standard grade's (8, 18, 21, 101 and 107), with the reasons in the verification note. Better tests for
them would change the bench beyond the correction, which this release excludes. The own checks passed at
both grades, the lockstep netlist run now at both periods (seeds 1 to 3 each).

``make check-apb-bad`` failed all four bad copies at both grades and passed the design. ``make probe-phase``
on the corrected bench gave agreement at every block start of every run at both grades, snapshot edges 103.0
to 130.1 ns (8.333 ns) and 97.0 to 124.0 ns (7.576 ns) after a block's last sample, and stepped resets from
-2.6 to 35.0 sym_clk cycles around the crossing in ``reset_sym`` and 1.0 to 30.1 in ``scan``.

The Liberty check's output arcs (largest arrival over the port's paths) gave the same flat figures as the
worst-slack method on all six views of release 3.0's layout. ``make handoff-bad`` was not run here.
