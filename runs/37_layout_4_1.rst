=========================================================
37 Release 4.1's layouts from RTL, both outlines, signed off
=========================================================

Run 37 lays out both outlines again from the RTL of run 36's mends (commit 10e4878), with release 4.0's
floorplans, flow settings, spare tables and fill rules, and signs them off at both grades. Both outlines
were built side by side at four threads each in the working build folder (``make final fill``, about 20
minutes each, filled GDS included), and the sign-offs ran one pair at a time at six or seven threads::

    make signoff SIGNOFF_ARGS=--record                      # released, commit 3116203, with its own checks
    signoff run signoff/dragonera_ec_compact(_fast).toml --record    # compact, commit 4bc3d52
    signoff run signoff/dragonera_ec(_fast).toml --release           # released, commit 0505906
    signoff run signoff/dragonera_ec_compact(_fast).toml --release   # compact, commit 92bde77
    make handoff, make own-checks-bad                       # both outlines

The compact outline's own checks at both grades ran after its first sign-off pair, which stopped at once
because ``--release`` and ``--record`` cannot be given together. The lines are in
``runs/37_signoff_excerpt.txt``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Released
     - Compact
   * - synthesis
     - 49,320 cells (48,920 in release 4.0), 6,489 registers
     - the same netlist
   * - final, the flow's own timing at 7.576 ns
     - setup +0.26 ns, hold +0.09 ns (fast corner)
     - setup +0.38 ns, hold +0.09 ns
   * - fill
     - 759,017 metal fill shapes, 200,349 fill obstructions
     - 447,889 and 180,052
   * - final DEF, MD5
     - c085c66f55e83692a19c86f0e150efdf
     - 36aa736358bba0d22d476f08d4231c80

The flow needed no change. The mends add about 70 registers, all in u_apb on pclk.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released, standard
     - Released, fast
     - Compact, standard
     - Compact, fast
   * - verdict
     - SIGNOFF PASS (``--record``, then release bars)
     - SIGNOFF PASS (``--record``, then release bars)
     - SIGNOFF PASS (``--record``, then release bars)
     - SIGNOFF PASS (``--record``, then release bars)
   * - setup, func and capture
     - +0.994 ns
     - +0.237 ns
     - +0.953 ns
     - +0.196 ns
   * - hold, fast corner
     - +0.049 ns
     - +0.049 ns
     - +0.047 ns
     - +0.047 ns
   * - power (goal)
     - 54.730 mW (63.081)
     - 60.051 mW (69.389)
     - 54.167 mW (54.461)
     - 59.430 mW (59.777)
   * - static IR drop, VDD and VSS
     - 0.061%, 0.053%
     - 0.062%, 0.057%
     - 0.100%, 0.050%
     - 0.110%, 0.055%
   * - mutants
     - 27 of 30, 17 of 20
     - the same
     - the same
     - the same
   * - own checks, both grades; ``make handoff``; ``make own-checks-bad``
     - PASS; PASS; PASS (every check failed on its bad input)
     -
     - PASS; PASS; PASS
     -

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (runs 26, 28 and 30)
     - Release 4.1 (this run)
   * - setup, standard and fast, released
     - +1.090 ns, +0.333 ns
     - +0.994 ns, +0.237 ns
   * - setup, standard and fast, compact
     - +1.082 ns, +0.325 ns
     - +0.953 ns, +0.196 ns
   * - hold, released and compact
     - +0.055 ns, +0.041 ns
     - +0.049 ns, +0.047 ns
   * - power, released, standard and fast
     - 54.461 mW, 59.777 mW
     - 54.730 mW, 60.051 mW
   * - power, compact, standard and fast
     - 54.152 mW, 59.442 mW
     - 54.167 mW, 59.430 mW
   * - cell area, released and compact
     - 924,497 um2, 930,280 um2
     - 931,426 um2, 931,446 um2
   * - synthesized cells
     - 48,920
     - 49,320
   * - static IR drop, worst rail, released and compact, fed at the TopMetal2 crossings
     - 0.065%, 0.083% (run 32)
     - 0.062%, 0.110%

The fast grade's setup lost 96 ps on the released outline and 129 ps on the compact one. The worst path
is still in u_bin's datapath (compact: ``u_bin.u_datapath.g_flags[8].imaginary`` into
``u_error_mul.partial_low[24]``), which the mends did not touch, so the loss comes from the new placement
of the same floorplan. The
released outline's power rose by 0.27 mW, most of it in registers and their clock (the pclk flops added
by the mends, some of which have no enable), and the compact outline's stayed within 15 uW.

Not run
-------

- A release run from a clean checkout with an empty build folder.
- The density configurations, the fill-aware view, ``make fill-extraction`` and the one-edge bound on the
  new layouts.
- The metal-only ECO trial on the new layouts.
