========================================
14 Release 1.1 power in the steady state
========================================

Run 14 measured the baseline of the release 2.0 power goal. ``make power-baseline`` exported commit 9c2d46d
into ``build/release_1_1``, rebuilt release 1.0's layout and the release 1.1 ECO there (8 threads), and ran
sign-off's power check alone on the ECO layout with release 1.1's configuration and the window added
(``[power] from_ns = 11306.071``, ``to_ns = 278413.3``). ``make power-duty`` found the window in the frozen
bench's workload run on the merged RTL, which equals release 1.1's.

::

    PASS  power        6 of 6 items passed, 201 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 11306.1 to 278413 ns of the run's 278413
    figures: power_mw=84.108

The window holds more power than the whole run (84.11 mW against run 13's 82.90 mW), because reset,
initialisation and the wait for the first block draw less than a busy block. The release 2.0 goal in
``signoff/dragonera_ec.toml`` is 75% of this figure, 63.081 mW.

``make power-table`` summed sign-off's per-instance power by unit and class. Its class sums equal sign-off's
figures but for 0.0011 mW, which is the three controllers' scan-side gates: the func constraints hold their
enables low, so sign-off counts them as logic, while the table finds them on the clock nets.

.. list-table::
   :header-rows: 1

   * - Class
     - Table (mW)
     - Sign-off figure (mW)
   * - Registers
     - 36.386
     - 36.386 (``sequential_power_mw``)
   * - Clock tree
     - 19.894
     - 19.893 (``clock_power_mw``)
   * - SRAMs
     - 17.421
     - 17.421 (``macro_power_mw``)
   * - Logic
     - 10.408
     - 10.409 (``combinational_power_mw``)
   * - Total
     - 84.108
     - 84.108 (``power_mw``)

By unit, ``u_bin`` draws 29.16 mW, ``u_tf`` 22.21 mW, the four transform banks 14.69 mW and ``u_dec``
5.41 mW (specification, Power). The duty run counted 4,608 of 6,266 register bits without any load
condition, 1,916 of them in ``u_tf`` and 1,887 in ``u_bin``, and SRAM accesses whose data nobody uses worth
0.1 mW in all. The saving therefore has to come from the registers and their clock tree.

Both scripts stop on a bad input: ``make power-table-bad`` (an instance that the layout lacks,
a row cut short) and ``make power-duty-bad`` (a run without initialisation, a run cut short, a missing
register count, a design without the block start) both pass.
