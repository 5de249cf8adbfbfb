==================================
24 Metal-only trial on release 3.0
==================================

Run 24 takes release 2.1's trial change (TRIAL at 0x044: three scratch bits and a synchronized TX_SEEN flag)
through the metal-only ECO stage again, on release 3.0's routed database. A clean clone of commit b201b4c with
an empty build folder started from the routed database and final DEF of release 3.0's first release run
(``TRIAL_BASE``, whose final DEF equals runs 22 and 23) and ran, at ``THREADS=4``::

    make trial-start trial-synth trial-eco trial-layout trial-bench trial-bench-release trial-refusals \
      trial-own-checks trial-frozen-added
    make trial-signoff
    make trial-paths

The change list is release 2.1's, unchanged: it names spare pins, cut load pins and ties, never nets, and
every spare group of release 3.0 stands at the same place. The stage changed 101 pins and routed 87 nets
again, with no routing or antenna violation and one jumper. Sign-off counts 97 nets rerouted and no cell
added, moved, resized or removed. The trial is not released.

Results
-------

- ``make trial-signoff`` ran the trial configuration and its fast twin (``signoff/dragonera_ec_trial_fast.toml``:
  the fast limits, constraints and power window, with the same metal-only goals) side by side at seven threads
  each. The trial configuration gave ``SIGNOFF PASS`` (31 checks, record 21 of 21 against the trial's figures).
  The fast twin gave ``SIGNOFF OPEN``: 27 checks passed, and bench, coverage, mutants and gatesim are open on
  the frozen testbench's ``apb`` run, as for release 3.0's fast configuration (run 22). Frozen, equiv, rtl,
  slack and the goals passed at both grades.
- The trial bench passed on the patched RTL and on the trial layout's netlist, and failed on release 3.0's
  RTL, where 0x044 answers with PSLVERR. The stage refused the three bad change lists, and sign-off's frozen
  check failed on the same change made with one new AND2.
- ``make trial-own-checks`` ran the own checks that do not read the register map on the trial's layout: eight
  chains (6 x 999, 91, 289) and their shift run, the four-state reset of the netlist, and the controllers'
  pulses at both grades. All passed. The chain check first failed here as on run 22's layout, and passed with
  the same fix.

Changed paths
-------------

``make trial-paths``, func mode, from the two sign-offs' timing tables, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Standard grade, slow / fast corner
     - Fast grade, slow / fast corner
   * - TX_SEEN (``u_spare_sym_09.u_flop0/D``) from ``tx_valid``, setup
     - +3.845 / +4.430
     - +3.088 / +3.673
   * - TX_SEEN, hold
     - +0.269 / +0.043
     - +0.269 / +0.043
   * - First synchronizer stage (``u_spare_pclk_03.u_flop0/D``), under the crossing bound
     - +3.927 / +5.883
     - +3.227 / +5.183
   * - Read data ``u_apb.prdata_q[0..3]``, setup and hold
     - +5.661 to +6.140, +0.795 to +0.888 (slow corner)
     - the same (pclk)
   * - Scratch bits (``u_spare_pclk_01/02`` flops), setup
     - +7.441 to +7.482 (slow corner)
     - the same (pclk)

Only the sym_clk capture of TX_SEEN and the crossing bound move between the grades. The hold of +0.043 ns
into TX_SEEN at the fast corner is the trial's worst hold, below the release's +0.055 ns. The group's delay
cell is still free if a later change needs it there.

Both trial sign-offs ran the kit's extra DRC rules with the main deck (862 rules, no marker). Not run on the
trial's layout: the lockstep check against release 1.1's RTL, since the change adds a register that release
1.1 does not have.
