=============================================
33 Density measured, fill stage and its power
=============================================

Run 33 measured the kit's density rules on release 4.0's GDS of both outlines, set the block's own fill
rules, built the fill stage, and judged each fill against the layers' density and the compact outline's
power goals with a fill-aware view. The layouts are release 4.0's: the routed databases before the fill
stage give run 22's final DEF (released, MD5 38f1599b41d867a42d4736aa91e4848c) and run 28's (compact, MD5
bf6f27ae5fd62642e248b2f1da08cf4a), checked after every change to the flow. The excerpts are in
``runs/33_density_excerpt.txt``.

Release 4.0 without fill
------------------------

The kit's density rules (its density deck, ``run_drc.py --density_only``) on release 4.0's final GDS, and
each layer's coverage from ``scripts/density_report.py`` (global over the die, and the lowest 800 um window):

.. list-table::
   :header-rows: 1

   * - Layer
     - Released
     - Compact
   * - Activ
     - 33.21% (31.83%)
     - 34.57% (33.64%)
   * - GatPoly
     - 22.63% (20.26%)
     - 19.55% (18.00%)
   * - Metal1
     - 26.06% (23.32%)
     - 29.77% (28.73%)
   * - Metal2
     - 14.67% (9.73%)
     - 18.00% (14.96%)
   * - Metal3
     - 17.16% (11.65%)
     - 21.43% (18.79%)
   * - Metal4
     - 15.50% (10.00%)
     - 19.01% (15.43%)
   * - Metal5
     - 10.63% (7.46%)
     - 12.89% (11.14%)
   * - TopMetal1
     - 9.82%
     - 9.68%
   * - rules missed
     - AFil.g, M1.j to M5.j, M1Fil.h (3 windows), M2Fil.h to M5Fil.h (15 windows each), TM1.c, TM2.c
     - AFil.g, M1.j to M5.j, M2Fil.h (12), M3Fil.h (10), M4Fil.h (12), M5Fil.h (12), TM1.c, TM2.c

The deck's own figures agree with the report within 0.02 points (released: AFil.g 33.223%, M2.j 14.666%,
TM1.c 9.821%). The review expected Metal1 near 27% and Activ near 33 to 35% on the released die, because it
took the filler cells to carry no Activ. They do: in the kit's GDS, sg13g2_fill_8 (14.52 um2) holds 5.33 um2
of Activ, 5.23 um2 of GatPoly and only its rails on Metal1 (3.38 um2); sg13g2_fill_1 holds 0.43 um2 of
Activ in 1.81 um2. So no filler cell needed replacing for Activ, and Activ fill where no cell lies (about 4%
of the die) was enough.

The scratch fill from the platform's fill rules (``make density-scratch``) first ran with its DEF in a
folder below the build folder: the GDS streaming then finds the LEFs in the wrong place, and the scratch GDS
came out with less Activ than the unfilled one and with shapes below the die. The target now writes the DEF
beside ``final.def``; its figures are in run 34.

Extraction and fill
-------------------

One extraction of the released routed database with sign-off's command, rules file and via resistances,
once as it is and once with 23,400 Metal3 fill shapes of 2 x 2 um over the core, gave the same parasitics
for every net (the two SPEF files differ only in their date). The same shapes drawn as VSS wires changed
them. So sign-off's extraction does not read the database's fill, and the compact power goals are judged on
a fill-aware view (``make fill-rc``): the filled database with every fill shape drawn as a VSS wire, which
the extraction reads as grounded metal. Grounded fill couples more than floating fill, so the view bounds the
fill's capacitance from above. ``make signoff-fill-rc`` runs sign-off's parasitics, power, slack and goals
checks on it at both grades (the goals without a measured figure there fail as not measured, and only the
power goal is read). ``make fill-extraction`` repeats the comparison with sign-off's own parasitics check
on ``final.def`` and ``7_fill.def`` (run 34).

Fill attempts
-------------

Each attempt ran the fill stage on both outlines; the figures are global densities from the report.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Attempt
     - Rules
     - Result
   * - 1
     - Metal2 to Metal5 1.0 um from drawn shapes, 4 um tiles 1 um apart, clock wires 2.0 um
     - released Metal2 29.0%, Metal3 31.7%: short of 35%. The stage took over ten minutes, flattening the
       SRAMs' own shapes; their outlines now stand in for them
   * - 2
     - Metal2 and Metal3 at the kit's 0.42 um, 2 um tiles 0.42 um apart, clock wires 1.0 um on Metal1 to
       Metal4
     - compact Metal2 34.94%: short
   * - 3
     - pieces that are not boxes cut into boxes instead of dropped; Metal1 tiles thinned; Activ squares of
       4 um at 4.6 um
     - compact Metal2 36.75%, released Activ 35.73% (35.21% with the kit's 3.4 um squares). ``check-fill``
       then failed on fill that abutted the keep-out (released: 53, 93, 65 and 8 shapes on Metal1, Metal4,
       Metal5 and TopMetal1), which now keeps the layer's edge keep-back from it
   * - power, attempt 3
     - fill-aware view, compact
     - 54.680 and 60.022 mW against goals of 54.461 and 59.777 mW; hold +0.024 ns, setup +0.938 and
       +0.181 ns
   * - 4
     - TopMetal1 tiles 8 um wide 6 um apart and 2.0 um over Metal5's clock wires; Metal4 under and Metal5
       over the other's clock wires 0.5 um
     - 54.505 and 59.831 mW, still over; hold +0.035 ns
   * - 5
     - Metal4 1.5 um and clock 2.0 um, Metal5 1.5 um, Metal3 0.5 um under Metal4's clocks, Metal1 tiles
       1.5 um apart
     - capacitance as below, but compact Metal5 34.9%: rejected
   * - 6, kept
     - attempt 5 with Metal4 at 1.2 um and Metal5 back at 1.0 um
     - compact 54.452 and 59.773 mW, within the goals by 9 and 4 uW; setup +1.004 and +0.247 ns, hold
       +0.037 ns. Every density rule but TM2.c passes on both outlines

The capacitance that each layer's fill adds (compact, attempt 3, one extraction with only that layer's fill
grounded; base: 28.49 pF on the clock nets, 423.94 pF on the rest):

.. list-table::
   :header-rows: 1

   * - Fill on
     - Clock nets
     - Other nets
   * - all layers, attempt 3
     - +3.33 pF (+11.7%)
     - +36.48 pF (+8.6%)
   * - TopMetal1
     - +1.09 pF
     - +6.95 pF
   * - Metal4
     - +1.01 pF
     - +10.12 pF
   * - Metal3
     - +0.47 pF
     - +7.52 pF
   * - Metal5
     - +0.41 pF
     - +4.49 pF
   * - Metal2
     - +0.24 pF
     - +6.25 pF
   * - Metal1
     - +0.09 pF
     - +2.37 pF
   * - all layers, attempt 4
     - +1.62 pF (+5.7%)
     - +31.77 pF (+7.5%)
   * - all layers, attempt 5
     - +1.12 pF (+3.9%)
     - +26.76 pF (+6.3%)

From attempts 3 and 4, a picofarad on the clock nets costs about 0.080 mW at 120 MHz and one on the other
nets about 0.0069 mW: the clock keep-away is the first lever, and the fill over Metal5's clock wires on
TopMetal1, at 50% density, cost as much as Metal4's own fill.

The kept fill
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Compact
   * - fill shapes (Metal1, 2, 3, 4, 5, TopMetal1)
     - 103,070, 238,672, 207,131, 112,674, 82,615, 10,112
     - 56,416, 144,638, 114,470, 69,247, 53,913, 7,889
   * - Activ and GatPoly fill shapes (GDS only)
     - 4,899 and 1,138
     - 5,256 and 322
   * - fill obstructions
     - 80,176
     - 77,496
   * - GDS size before and after fill
     - 79.5 MB, 128.1 MB
     - 76.7 MB, 105.6 MB
   * - the kit's density rules on the filled GDS
     - TM2.c only
     - TM2.c only
   * - ``make check-fill``, ``check-fill-bad``
     - PASS; the six bad inputs fail
     - PASS; the six bad inputs fail

The fill stage takes about three minutes an outline on one core, and streaming and merging the filled GDS
about one and a half.

Metal-only ECO from the filled database
---------------------------------------

On attempt 3's compact fill, the trial change started from the filled database: the stage removed 466,769
fill shapes on Metal1 to Metal5 and 77,496 fill obstructions, routed 85 nets with no violation, and the fill
stage filled the trial's database again, with TopMetal1 keeping its 10,886 shapes. ``make trial-front-fill``
found the trial's Activ and GatPoly fill equal to the start's (5,256 and 322 shapes) and failed on the copy
without one shape. The trial's sign-off was not run in this run.
