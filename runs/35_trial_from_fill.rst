============================================================
35 Metal-only trial from the filled databases, and the bound
============================================================

Run 35 made the trial change of each outline from its filled database (run 34's fill, after the fixes),
signed off the trial configurations of both outlines with ``--record``, and ran the one-edge
bound on both filled layouts, from a checkout of commit 8968eba with release 4.0's bench. The lines are in
``runs/35_trial_excerpt.txt``.

Trial change from the filled database
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Released
     - Compact
   * - fill removed by the ECO stage (Metal1 to Metal5), fill obstructions removed
     - 744,143 and 198,557
     - 438,673 and 180,423
   * - nets routed again, routing and antenna violations
     - 87, 0 and 0
     - 85, 0 and 0
   * - fill stage on the trial's database: metal fill drawn, TopMetal1 kept, fill obstructions
     - 743,201; 10,112 kept; 198,401
     - 438,205; 7,889 kept; 180,275
   * - ``make trial-front-fill``
     - PASS: Activ 4,899 and GatPoly 1,138 shapes equal to the start's; the copy without one shape fails
     - PASS: 5,256 and 322 shapes equal; the copy without one shape fails
   * - trial configuration, standard grade (``--record``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - trial configuration, fast grade (``--record``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The trials' figures are those of runs 24 and 29 but for the rerouted nets, 98 against 97 on the released
outline and 109 against 108 on the compact one: released setup +1.090 and +0.333 ns, hold +0.043 ns, power
54.466 and 59.782 mW; compact setup +1.082 and +0.325 ns, hold +0.041 ns, power 54.155 and 59.445 mW; no
cell removed or resized. The frozen check held the base layers, pins and outline against the filled start.
The trials' configurations judge the layout without the fill, as sign-off's extraction leaves it out.

The bound
---------

``make signoff-edge`` on the filled layouts, the fast grade with each strap fed only at one end (sign-off's
power and ir checks alone):

.. list-table::
   :header-rows: 1

   * - Outline
     - VDD
     - VSS
   * - released
     - 8.62 mV, 0.718%, at an input buffer on the west edge (11.01, 249.65)
     - 8.40 mV, 0.700%, at a clock buffer at (548.60, 140.16)
   * - compact
     - 8.45 mV, 0.704%, at an input buffer on the west edge (11.01, 302.23)
     - 7.71 mV, 0.642%, at (118.64, 261.15)

The figures equal run 32's on the layouts before fill, as the fill does not touch the grid.

Hand-off with the filled GDS
----------------------------

``make handoff OUTLINE=compact`` copied the filled GDS (``final_fill.gds``) into the hand-off and passed:
the LEF check (unchanged abstract: obstructions on Metal1 to TopMetal1, TopMetal2 left out), every
Liberty model against flat timing, and every written SDC read back at both grades. ``make handoff`` for
the released outline passed the same way after it.
