============================================
27 Metal-only trial with the corrected bench
============================================

Run 27 takes the trial change of run 24 (TRIAL at 0x044) through the metal-only ECO stage again, on release
3.0's routed database, now with the corrected testbench, and signs it off in both trial configurations. A
clean clone of commit ee8080f with an empty build folder started from the routed database and final DEF of
release 3.0's release build (``TRIAL_BASE``, whose final DEF equals runs 22, 23 and 26) and ran, at
``THREADS=4``::

    make trial-start trial-synth trial-eco trial-layout trial-bench trial-bench-release trial-refusals \
      trial-own-checks trial-frozen-added
    make trial-signoff TRIAL_SIGNOFF_THREADS=5

Commit ee8080f differs from the release commit a0319a4 only in documents and the hand-off's release name,
which the trial does not read. The trial's bench patch adds TRIAL to the register sweep of the corrected
bench, at its new line numbers. The trial is not released.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 24 (release 3.0's bench)
     - Run 27 (corrected bench)
   * - ECO stage
     - 101 pins changed, 87 nets routed again, no violation
     - the same, and the trial's final DEF equals run 24's byte for byte
   * - trial configuration
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - fast twin
     - SIGNOFF OPEN, 27 checks; bench ``apb``, coverage, mutants and gatesim open
     - SIGNOFF PASS, 31 checks (bench 18 of 18, gatesim 24 of 24, coverage and mutants pass)
   * - frozen, goals
     - pass; 97 nets rerouted, no cell added, moved, resized or removed
     - the same
   * - setup, hold
     - +1.090 / +0.333 ns, +0.043 ns into TX_SEEN
     - the same
   * - power
     - 54.466 / 59.782 mW
     - the same

The trial bench passed on the patched RTL and on the trial layout's netlist and failed on release 3.0's
RTL. The stage refused the three bad change lists, and sign-off's frozen check failed on the same change
made with one new cell. The own checks that do not read the register map (chains, shift, four-state reset,
controllers at both grades) passed on the trial's layout. The lines are in ``runs/27_trial_excerpt.txt``.

Not run: the lockstep check on the trial's layout (the change adds a register), and ``make trial-paths``,
since the layout is run 24's and its changed paths are recorded there.
