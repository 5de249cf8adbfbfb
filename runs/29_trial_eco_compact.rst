============================================
29 Metal-only trial on the compact outline
============================================

Run 29 takes the trial change (TRIAL at 0x044: three scratch bits and a synchronized TX_SEEN flag) through
the metal-only ECO stage on the compact outline's routed database, the layout of run 28, and signs it off
with the compact twins of both trial configurations. The trial is not released.

The released change list and RTL patch name spare groups by the released table's numbering, which lands
elsewhere in the compact table, so the compact trial has its own (``eco/trial/compact/``) with the same
logical change on the compact groups that play the same roles. The bench patch is shared. Its trial folder
is ``build/eco_trial_compact``, so the released trial's start in ``build/eco_trial`` is left as it was.

.. list-table::
   :header-rows: 1

   * - Role
     - Released group
     - Compact group
   * - word decode, TX_SEEN synchronizer, PRDATA[1] and [3]
     - u_spare_pclk_03
     - u_spare_pclk_03
   * - scratch 0 and 1, read strobe, PSLVERR, PRDATA[0]
     - u_spare_pclk_02
     - u_spare_pclk_02
   * - scratch 2, write strobe, PRDATA[2]
     - u_spare_pclk_01
     - u_spare_pclk_01
   * - TX_SEEN flop beside tx_valid
     - u_spare_sym_09
     - u_spare_sym_04
   * - repeaters on the way to u_apb
     - u_spare_sym_12, 26, 43, 51
     - u_spare_sym_14, 11, 29, 43

The pclk groups keep their names, because in the compact table the three nearest u_apb's read data
registers are again 03, 02 and 01 in that order, and u_spare_pclk_00 again stays free. The TX_SEEN chain
runs from tx_valid on the lower west edge through the bank corridor to u_apb, with hops of 170 to 484 um
between group places against 307 to 627 um released, so that none is longer than the released chain's
longest. The refusals and the added-cell check find their groups from the outline's change list and
table instead of naming them.

In the working checkout, on the final compact layout (final DEF MD5 bf6f27ae5fd62642e248b2f1da08cf4a),
at ``THREADS=4``::

    make trial-start trial-synth trial-eco trial-layout trial-bench trial-bench-release trial-refusals \
      trial-own-checks trial-frozen-added OUTLINE=compact
    make trial-signoff OUTLINE=compact SIGNOFF_ARGS=--record
    make trial-paths OUTLINE=compact

Results
-------

- The ECO stage changed 101 pins and routed 85 nets again, with no routing or antenna violation. The
  trial's final DEF has MD5 f8a99757e8a480bea33be62337b747aa.
- ``make trial-signoff OUTLINE=compact SIGNOFF_ARGS=--record`` ran both compact trial configurations side by
  side at seven threads each::

      SIGNOFF PASS dragonera_ec_compact-trial: 30 passed; not applicable: rebuilt, levels, faults, record
      SIGNOFF PASS dragonera_ec_compact-trial-fast: 30 passed; not applicable: rebuilt, levels, faults, record

  Frozen, equivalence, the RTL comparison, slack and the goals passed at both grades: no cell added,
  moved, resized or removed, 108 nets rerouted, power 54.155 and 59.445 mW (goals at most 54.461 and
  59.777), setup +1.082 and +0.325 ns and hold +0.041 ns as on the compact layout. Their figures are
  recorded in ``runs/signoff.csv``.
- The trial bench passed on the patched RTL and on the trial layout's netlist, and failed on the
  release's RTL, where 0x044 is unmapped. The stage refused the three bad change lists, and sign-off's
  frozen check failed on the same change made with one new AND2 (``trial_read_and2`` in place of a fill
  cell). The own checks that do not read the register map (chains 6 x 999, 91, 289, shift, the netlist's
  four-state reset, the controllers at both grades) passed on the trial's layout.

``make trial-paths OUTLINE=compact``, func mode, from the two sign-offs' timing tables, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Standard grade, slow / fast corner
     - Fast grade, slow / fast corner
     - Released outline (run 24), fast grade
   * - TX_SEEN (``u_spare_sym_04.u_flop0/D``) from ``tx_valid``, setup
     - +3.831 / +4.409
     - +3.074 / +3.652
     - +3.088 / +3.673
   * - TX_SEEN, hold
     - +0.276 / +0.062
     - +0.276 / +0.062
     - +0.269 / +0.043
   * - first synchronizer stage (``u_spare_pclk_03.u_flop0/D``), under the crossing bound
     - +4.455 / +6.047
     - +3.755 / +5.347
     - +3.227 / +5.183
   * - read data ``u_apb.prdata_q[0..3]``, setup (slow) and hold (fast)
     - +6.922 to +7.167, from +0.240
     - the same (pclk)
     - +5.661 to +6.140
   * - scratch bits (``u_spare_pclk_01/02`` flops), setup (slow)
     - +7.871 to +7.920
     - the same (pclk)
     - +7.441 to +7.482

The compact chain's shorter hops give the crossing 0.53 ns more than the released chain at the fast grade,
and the TX_SEEN hold at the fast corner is +0.062 ns against +0.043 ns.

The released trial, rebuilt from release 3.1's build in ``build/eco_trial`` with the same targets and
``OUTLINE=released``, gave a final DEF equal to runs 24 and 27's (MD5 8db18a92dcad8a968a59163f41c8aef1), in
the working checkout before the release commit.

Not run: the lockstep check on the trial's layout (the change adds a register), and the released trial's
sign-off, whose layout is unchanged.
