=======================
19 Release 2.1 sign-off
=======================

Run 19 is the first whole sign-off of release 2.1, on the layout of the third spare table of run 18 (commit
d137055), built from RTL with ``make final gds``. Sign-off ran with ``--record`` and gave ``SIGNOFF PASS``
(29 checks), and ``runs/signoff.csv`` now holds its figures. Every own check passed on the same layout, the
spare check and the lockstep run of the final netlist against release 1.1's RTL among them, and ``make
handoff`` passed its LEF, Liberty and SDC checks. The lines are in ``19_signoff_excerpt.txt``.

The layout keeps release 2.0's outline, keep-out, SRAM places and pins. All 2,240 spare cells stand at their
table places from the floorplan to the final DEF, every register has a group on its clock within 200 um, and
the 140 spare flops shift on their domain's chains. Structure reported no spare cell and needs no new
``[[allow]]`` entry: the spare outputs are open, which is none of the kinds it reports, and their inputs are
driven by tie cells. Coverage counts no point in the spare module.

The figures moved as follows against release 2.0 (run 16):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 16)
     - Release 2.1 (run 19)
   * - Synthesized cells, cell area
     - 46,022, 888,737 um2
     - 48,213, 920,899 um2 (spare cells 2,240, 28,504 um2)
   * - Utilization, placed and final
     - 52.5%, 54.6%
     - 53.5%, 55.7%
   * - Setup slack, slow corner
     - +0.684 ns
     - +0.505 ns
   * - Hold slack, fast corner
     - +0.050 ns
     - +0.047 ns
   * - Clock-gating setup and hold at the 121 gates
     - +3.109 ns, +0.269 ns
     - +1.352 ns (slow), +0.235 ns (fast)
   * - Power in the window
     - 52.721 mW
     - 54.308 mW (goal at most 63.081 mW), of which the spare cells 0.725 mW
   * - Clock tree, registers, logic, SRAMs
     - 12.41, 16.32, 6.67, 17.32 mW
     - 13.48, 16.92, 6.59, 17.32 mW
   * - Sym tree skew and insertion (func)
     - 0.427 ns, 2.517 ns
     - 0.384 ns, 2.490 ns
   * - rx and pclk tree skew (func)
     - 0.252 ns, 0.014 ns
     - 0.260 ns, 0.034 ns
   * - Scan chains
     - 6 of 978 or 979 (sym), 81 (rx), 281 (pclk)
     - 6 of 999 (sym), 91 (rx), 289 (pclk)
   * - Registers masked on the second capture pulse
     - 1,105
     - 1,104
   * - Wire length
     - 2.875e+06 um
     - 3.099e+06 um
   * - Static IR drop, VDD and VSS
     - 0.067%, 0.116%
     - 0.054%, 0.040%

Setup lost 0.18 ns. The worst path now runs inside the bin processor's gradient multiplier (``u_mul2.partial_low[9]``
to ``gradient_sum[40]``), and the clock-gating setup at the bin processor's gradient write gate fell from 3.1 to
1.35 ns. Both come from u_bin placed round the fixed groups and the drawn u_apb, not from paths through spare
cells, which carry no signal. Power rose
by 1.59 mW: 0.725 mW in the spare cells themselves, nearly all in the 140 flops' clock pins, and the rest in
the leaf buffers that drive them. The plan estimated about 0.1 mW for the spares, which left out the clock
pins. The clock-gating figures come from ``make report-gating`` on this layout with sign-off's parasitics and
without sign-off's derate, and sign-off's own setup and hold checks, with the derate, passed at the gates.

Not run: DRC's density rules, as in every release, and the kit's extra DRC rules, which the release bars leave
out at this size. IR drop was taken with ideal supplies at the TopMetal1 pins.
