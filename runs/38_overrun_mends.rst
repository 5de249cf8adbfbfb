==========================================================
38 Overrun spacing and crossing mends, layouts from RTL
==========================================================

Run 38 mends two faults of the rx side and lays out both outlines again from RTL, with release 4.0's
floorplans, flow settings, spare tables and fill rules.

- A sample exactly 12 rx_clk cycles after the last sample taken was refused, because ``ec_ups_rx`` loaded its
  spacing count with 0 on the edge that took a sample. It now loads 1.
- A refusal, a sample taken and a refusal give two overrun pulses two rx_clk cycles apart (18.9 ns at the
  fast grade, 20.8 ns at the standard one). The crossing's toggle then changed twice before a pclk edge could
  fall between the changes, and both events were lost. The overrun crossing now changes its toggle at most
  once every four rx_clk cycles and holds one pulse back (clocking chapter, Crossings). The other sources pulse
  at most once a sample taken or once a block, and their crossings are unchanged.

The ``apb`` run's new checks failed before the mends (the spacing limit at both grades; the overrun pairs at
the fast grade in 3 of 60 tries with the spacing mend alone) and pass after them at both grades (verification
note, Release 4.1: overrun spacing and crossing). The mutant draw is unchanged: 27 of 30 and 17 of 20 caught,
survivors 19, 21, 25, 90, 102 and 109 at both grades; lines 98.35%, branches 96.21%.

Layouts
-------

Three layouts were made. Each was built side by side for both outlines in the working build folder
(``make final fill``), and judged by sign-off with ``--record``, the released outline's first in full and the
others on the checks that give the recorded figures
(``--only bench,size,placement,routing,power,slack,exceptions,constrained,goals``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Released: setup std/fast, hold, power std/fast
     - Compact: the same
   * - A, commit 43dbb6b, five threads
     - spacing logic in all six event crossings (18 registers)
     - +0.806/+0.049 ns, +0.076 ns, 55.695/61.120 mW (SIGNOFF PASS at both grades, 29 checks)
     - +0.981/+0.224 ns, +0.048 ns, 54.689/60.016 mW, power goals missed
   * - B, commit 2a40777, four threads
     - the new source registers kept out of the pclk region
     - +0.907/+0.150 ns, +0.055 ns, 54.630/59.950 mW
     - +0.923/+0.166 ns, +0.032 ns, 54.649/59.964 mW, power goals missed by 0.19 mW
   * - C, commit b25dcaf, four threads
     - spacing logic in the overrun crossing alone (3 registers)
     - +0.973/+0.216 ns, +0.041 ns, 54.487/59.786 mW
     - +1.105/+0.348 ns, +0.062 ns, 53.750/58.971 mW
   * - D, commit f5f8387, four threads
     - compact only: a floorplan box holds u_rx_reset_sync in reach of the rx spare groups
     - the same as C (same final DEF)
     - setup -0.352 ns at the fast grade (15 endpoints); the run was stopped before its figures were written
   * - E, commit 7b8458b, four threads
     - compact only: layout C, and the ECO stage moves u_rx_reset_sync's three cells
     - the same as C
     - see below

Layout A put the new source registers, which are clocked by sym_clk and rx_clk, inside the pclk region,
because the floorplan left only the toggles out of it, and it was built at five threads where run 37 and the
release runs used four. Its compact layout had 2,115 clock buffers against run 37's 2,056, and missed the
goals of 54.461 and 59.777 mW. Layout B corrected both. Its compact layout still missed the goals: against
run 37, its clock buffers drew 0.237 mW more (2,077 buffers), u_apb 0.089 mW more, most of it the clock pins
of the 18 new registers, and the 463 cells of the placement repair's logic rebuild 0.092 mW. Only the
overrun source can give pulses closer than four cycles, so layout C keeps the spacing logic in that crossing
alone. Its compact layout draws 0.417 mW less than run 37's at the standard grade, with 0.256 mW less in the
clock tree.

Layout C is the released outline's new layout. On the compact outline, ``make check-spares`` found two
registers of ``u_rx_reset_sync`` 223.4 um from the nearest rx spare group, past the 200 um reach: the placer
draws them to the ``rx_rst_n`` pin, west of u_usq. Layout D held them in a 40 um floorplan box over u_usq,
and check-spares passed, but the new placement missed the fast grade's setup at sign-off by 0.352 ns on 15
endpoints in u_bin's datapath (``g_flags[8].imaginary`` into ``u_error_mul.partial_low[24]``, the path that
binds in every layout here). The flow's own timing read -2.17 ns after routing there and -0.08 ns after its ECO
stage, so the box was reverted (commit c7ee252). Layout E keeps layout C through routing and moves the three
cells in the ECO stage, over u_usq at (1030, 175) um, where they are legalized with every other cell locked and
their 11 nets routed again. check-spares then passes with 6,363 of 6,363 registers in reach, and the flow's
own timing is the same as layout C's (+0.34 ns setup at 7.576 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Compact
   * - synthesis
     - 49,134 cells
     - the same netlist
   * - the flow's own timing at 7.576 ns, slow corner setup and fast corner hold
     - +0.22 ns, +0.06 ns
     - +0.34 ns, +0.08 ns
   * - cell area
     - 928,310 um2
     - 931,160 um2
   * - final DEF and filled DEF, MD5
     - 0f19c5d25d96317fc577262eee2c2871, d9581eac599e2cadac7d22e52bf40aa7
     - layout C: 3e6c1f667c260fc78084de5a9efb6090, 59298493737a6eaba220eced6bebb33e; layout E:
       373df9b7fe44588ee9573283496ae1c7, b1f706ae337020b0a77eb0ab6869790f

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Layout C
   * - setup, standard and fast, released
     - +0.994 ns, +0.237 ns
     - +0.973 ns, +0.216 ns
   * - setup, standard and fast, compact
     - +0.953 ns, +0.196 ns
     - +1.105 ns, +0.348 ns
   * - hold, released and compact
     - +0.049 ns, +0.047 ns
     - +0.041 ns, +0.062 ns
   * - power, released, standard and fast
     - 54.730 mW, 60.051 mW
     - 54.487 mW, 59.786 mW
   * - power, compact, standard and fast
     - 54.167 mW, 59.430 mW
     - 53.750 mW, 58.971 mW

Not run
-------

- The checks that give no recorded figure on layout C in the working build folder; the release run (run 39)
  runs every check on the same layouts from a clean checkout.
- The density configurations, the fill-aware view, ``make fill-extraction``, the one-edge bound and the
  metal-only ECO trial on the new layouts.
