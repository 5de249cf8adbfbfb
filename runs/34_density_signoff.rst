==========================================================
34 Density configurations on the filled layouts, recorded
==========================================================

Run 34 signed off the filled layouts of both outlines with the two density configurations
(``signoff/dragonera_ec_density.toml`` and ``signoff/dragonera_ec_compact_density.toml``: the standard
grade's configuration of each outline with the kit's density rules), side by side at seven threads with
``--record``, from a checkout of commit fadc533 with release 4.0's bench. The excerpts are in
``runs/34_density_excerpt.txt``.

First runs
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Released (dragonera_ec_density)
     - Compact (dragonera_ec_compact_density)
   * - verdict
     - SIGNOFF FAIL: routing, drc (27 passed)
     - SIGNOFF FAIL: routing, drc
   * - routing
     - FAIL: Metal_Spacing and Short on Metal2 to Metal5 between clock nets and obstructions (8,474,
       7,656, 1,360 and 660 spacing, 5,188, 4,768, 4,958 and 1,798 short markers)
     - FAIL, the same kind (8,424, 7,789, 1,576 and 547; 5,755, 4,741, 4,676 and 2,431)
   * - drc
     - FAIL: M4Fil.b (11), M5Fil.b (6); TM2.c open as listed
     - FAIL: M4Fil.b (3); TM2.c open as listed
   * - every other check
     - PASS, with the figures of run 26 (setup +1.090 ns, hold +0.055 ns, 54.461 mW); lvs 13 of 13 with
       the fill; IR 0.705 mV (0.059%) fed at the 470 VDD and 490 VSS crossings
     - PASS, with the figures of run 28 (setup +1.082 ns, hold +0.041 ns, 54.152 mW); IR 0.905 mV
       (0.075%) at 371 and 389 crossings
   * - record
     - 20 figures written
     - 20 figures written

Diagnosis and fixes:

- Sign-off's router check reads the fill obstructions (DEF blockages marked ``+ FILLS``) as routing
  obstructions, so every clock wire inside its own keep-away, and every other wire that passes through it,
  met an obstruction. The keep-away's obstructions now leave out the layer's drawn shapes, kept the layer's
  fill space from them: they cover the room where fill could lie and nothing that is routed.
- M4Fil.b and M5Fil.b (0.42 um between fill shapes, extra rules): the opening that drops pieces under
  1 um wide can split a piece at a neck into two parts closer than that, and each part was kept. The fill
  script now keeps a box only at the fill space from every box kept before it. It removed 11 Metal4 and
  8 Metal5 shapes on the released outline and 3 and 8 on the compact one.

After the fixes
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Released
     - Compact
   * - sign-off's routing check alone (``--only routing``)
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - the kit's filler tables, extra rules included (``run_drc.py --table=metalnfiller --table=activfiller
       --table=gatpolyfiller --table=topmetal1filler``)
     - no marker
     - no marker
   * - ``make check-fill``, ``make check-fill-routed``
     - PASS; 754,255 fill shapes and 198,557 fill obstructions added, every other line as routed
     - PASS; 446,562 and 180,423
   * - final DEF (before fill)
     - run 22's, MD5 38f1599b41d867a42d4736aa91e4848c
     - run 28's, MD5 bf6f27ae5fd62642e248b2f1da08cf4a

The whole density configurations were not run again after the fixes; the release run runs them.

Scratch fill from the platform's fill rules
-------------------------------------------

``make density-scratch`` with its DEF beside ``final.def`` (run 33 found the first scratch GDS incomplete):
the platform's fill rules over the core (``density_fill`` with the platform's rules file), 237,194 shapes
on the released outline and 154,855 on the compact one, then the kit's density rules and the density
report on the routed GDS and on the scratch GDS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Released, scratch fill
     - Compact, scratch fill
   * - Activ (no fill in the platform's rules)
     - 33.21%
     - 34.57%
   * - Metal1
     - 28.38% (24.68%)
     - 32.68% (30.86%)
   * - Metal2
     - 24.96% (20.57%)
     - 24.55% (21.11%)
   * - Metal3
     - 28.22% (24.06%)
     - 28.22% (26.01%)
   * - Metal4
     - 30.23% (26.02%)
     - 29.88% (26.86%)
   * - Metal5
     - 33.49% (28.37%)
     - 33.07% (28.47%)
   * - TopMetal1
     - 37.96%
     - 37.80%
   * - TopMetal2 (the chip's)
     - 46.72%
     - 46.50%
   * - rules missed
     - AFil.g, M1.j to M5.j, M1Fil.h (1 window), M2Fil.h (12), M3Fil.h (3)
     - AFil.g, M1.j to M5.j, M2Fil.h (11)

The platform's rules reach none of the metal layers' 35% (Metal1 near the review's 27% estimate on the
released die), add no Activ, and fill TopMetal2, which is the chip's. The routed GDS
before fill gave the rules of run 33 again.
