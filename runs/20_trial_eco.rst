=======================================
20 Trial metal-only ECO on release 2.1
=======================================

Run 20 takes release 2.1's routed database through the metal-only ECO stage (``flow/eco_metal.tcl``) with a
trial change of release 1.1's size, and signs the result off with ``signoff/dragonera_ec_trial.toml``. The
start is the layout of run 19 (commit d137055), whose final DEF is the one of the release run (run 21). The
trial is not released. It adds TRIAL at 0x044: bits 2:0 are read/write scratch bits written at the end of an
APB write with byte 0 strobed, and bit 3 (TX_SEEN) is set by ``tx_valid`` and held until the sym reset.
TX_SEEN reaches pclk through two flops that take the sym reset released on pclk, as the status events do.
PSLVERR is low at 0x044 and still high at 0x040 and 0x048.

The change is written in a patched copy of the RTL (``eco/trial/rtl.patch``) onto the spare instances that it
uses, so the registers are the spare flops themselves, with their resets now connected. The layout takes the
change as a list of 101 pin connections (``eco/trial/change.csv``). No cell was added, moved, resized or
removed, fill included. ``make trial-start trial-synth trial-eco trial-layout`` builds it, and ``make
trial-signoff`` signs it off.

The stage
---------

The stage reads the change list, resolves each net on the start database, and refuses a list that reconnects
the input of a cell that is not a spare other than as a moved load, ties a ninth pin to a tie cell, or leaves
a spare input open. Port signals and resets are taken from the nearest buffered copy with fewer than eight
loads. The 86 nets whose pins changed lost their wires and were routed again, incrementally, in about 20 s.
Detailed routing left no violation and the antenna check found none, so the jumper-only antenna repair had
nothing to do. Sign-off counts 95 nets rerouted, because the router also moved nine neighbours. One tie net of
u_spare_pclk_02 is left without a load.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Function
   * - u_spare_pclk_02
     - u_flop0, u_flop1, nor2b_0, nor2b_1, and2_0, and2_1, or2, and4, mux2, a21o
     - scratch bits 0 and 1, setup phase, read strobe, PSLVERR's next state, access, PRDATA[0]
   * - u_spare_pclk_03
     - u_flop0, u_flop1, nor4, nor3, and4, nor2b_0, mux2, a21o, and2_0, or2
     - TX_SEEN synchronizer, word decode, scratch bit 1's next state, PRDATA[1] and PRDATA[3]
   * - u_spare_pclk_01
     - u_flop0, and4, mux2, a21o
     - scratch bit 2, write strobe, PRDATA[2]
   * - u_spare_sym_09
     - u_flop0, or2, buf
     - TX_SEEN beside the tx_valid pin, first repeater
   * - u_spare_sym_12, _26, _43, _51
     - buf
     - repeaters on the crossing, 300 to 650 um apart

The change takes 19 gates and 5 flops of the three pclk groups by u_apb, and one sym flop, one OR2 and five
buffers elsewhere: 25 gates and 6 flops. Of the three pclk groups it uses 5 of 6 flops, all 3 MUX2, A21O and
AND4, 3 of 6 NOR2B and AND2, 2 of 3 OR2 and 1 of 3 NOR4 and NOR3. A change with a fourth scratch bit would need
u_spare_pclk_00, about 400 um away, so the pclk region's four groups are about as small as release 1.1's
change allows.

Timing of the changed paths
---------------------------

From sign-off's func tables (``make trial-paths``), worst path into each pin, in ns:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - u_apb.prdata_q[0..3]/D
     - +5.580 to +6.263
     - +0.824 to +0.945
     - +8.905 to +9.131
     - +0.287 to +0.335
   * - u_apb.pslverr_q/D
     - +6.505
     - +0.976
     - +9.207
     - +0.339
   * - scratch flops (pclk_01.u_flop0, pclk_02.u_flop0 and u_flop1)
     - +7.459 to +7.470
     - +0.756 to +0.830
     - +9.545 to +9.557
     - +0.271 to +0.296
   * - synchronizer first stage (pclk_03.u_flop0), 7.0 ns bound
     - +4.150
     - not timed
     - +5.954
     - not timed
   * - synchronizer second stage (pclk_03.u_flop1)
     - +18.978
     - +0.574
     - +19.450
     - +0.198
   * - TX_SEEN (sym_09.u_flop0) from tx_valid
     - +3.822
     - +0.272
     - +4.420
     - +0.049

Hold into TX_SEEN from ``tx_valid`` is +0.049 ns at the fast corner, beside the release's worst +0.047 ns. The
group's delay cell stays free for a change that needs more.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 19)
     - Trial (run 20)
   * - Setup slack, func, slow corner
     - +0.505 ns
     - +0.506 ns
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.047 ns
   * - Setup slack, shift, slow corner
     - +3.075 ns
     - +1.952 ns (apb_paddr[6] to u_apb.prdata_q[1], through the new decode)
   * - Power in the window
     - 54.308 mW
     - 54.312 mW
   * - Wire length
     - 3.099e+06 um
     - 3.111e+06 um
   * - Cells added, moved, removed, resized
     - none
     - 0, 0, 0, 0

Sign-off
--------

The first whole run of the configuration passed 30 checks, frozen (base layers, pins, outline), equiv (6,425
of 6,425 registers' next states proved equal to the resynthesized patched RTL), rtl, crossings with the new
synchronizer, drc, lvs, gatesim and mutants among them, and failed only ``record``, because
``runs/signoff.csv`` had no row for the configuration. The same run with ``--record`` then gave ``SIGNOFF
PASS`` (30 checks, goals 11 of 11 with cells added and moved at 0) and wrote the configuration's rows into
``runs/signoff.csv``. The frozen check found no change in the base layers, the pins or the outline, and equiv
proved 6,425 of 6,425 registers' next states, and every register's clock and reset, equal to the resynthesized
patched RTL. Its lines are in ``20_trial_eco_excerpt.txt``.

Checks seen to fail
-------------------

- The trial bench (``eco/trial/trial_tb.sv``, an extra bench of the configuration, and ``make trial-bench``
  on the patched RTL and the trial layout's netlist) fails on release 2.1's RTL: TRIAL read after reset gives
  PSLVERR 1 (``make trial-bench-release``, 16 errors).
- The stage refuses each of the three bad change lists of ``make trial-refusals`` with its reason.
- The same trial with one new AND2 in place of the read decode's spare fails the frozen check
  (``make trial-frozen-added``)::

    FAIL  frozen       2 of 3 items passed
          fail base_layers: 4 changes: ... trial_read_and2 (sg13g2_and2_1 new at 1414.08 1164.24 MX)

What went unchecked
-------------------

The project's own checks were not run on the trial layout (scan shift, chains, four-state reset, lockstep),
and neither were the strict antenna deck and the kit's extra DRC rules. The lockstep run against release 1.1
does not apply, because 0x044 differs. The first trial, on the 67-group layout of commit 38b5e2e, failed
coverage on an exclusion for the used spare module that matched no point; the exclusion is gone. The main
bench's register sweep treats 0x044 as unmapped, so the trial's copy of the bench (``eco/trial/bench.patch``)
adds TRIAL to its register table.
