===================================
15 Trial trees and the first gates
===================================

Run 15 is a set of trial layouts that fixed how release 2.0's clock gates are made and how its tree is
built, before the gated groups were fixed. Each trial ran in a folder of its own under the build folder,
and its trees were measured with ``make check-clocks`` on the layout at that stage (estimated wires after
the tree, extracted parasitics on a final layout).

Synthesis makes no gate
-----------------------

With ``set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4`` and the gate allowed, synthesis of the merged
RTL reported ``0 clock gates for 0 bits ... 462 with a late or untimed enable`` whatever its constraints and
options (``tools/README.rst`` lists the runs). The same units built alone gated (``ec_bin``: 160 gates for 769
bits). The RTL therefore instantiates its gates (specification, Power), and synthesis keeps them.

Trial trees
-----------

The first trials took a stand-in netlist in which an open synthesis tool had put 72 gates on the enables that
release 1.1's RTL already had (1,588 registers behind them), run through the flow's floorplan, placement and
tree. The figures are the sym tree in func after the tree, against release 1.0's layout at the same stage.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew bound
     - Skew
     - Insertion
   * - Release 1.0 (no gates)
     - 0.45 ns
     - 0.517 ns
     - 2.493 ns
   * - Stand-in, gates under the tree builder's own balancing
     - 0.45 ns
     - 0.773 ns
     - 2.745 ns
   * - Same, gates allowed to be copied (``-clone_clock_gates``)
     - 0.45 ns
     - 0.773 ns (nothing copied)
     - 2.745 ns
   * - Same, tighter bound
     - 0.30 ns
     - 0.531 ns
     - 2.736 ns

The first trial showed design review finding 21 as predicted: the gated sinks ended about 0.25 ns after
the free ones. The tree builder already puts each gate at the level of a leaf stage and balances the
branches behind gates against the rest, but its own figure (0.447 ns) was 0.33 ns below the skew that the
timer reads once the tree stands. A bound of 0.30 ns brought the read skew back to release 1.0's. The flow
now builds every tree with that bound.

First gated layout
------------------

The RTL with 121 gates (5,288 of the 6,279 registers behind them) went through the whole flow with the
0.30 ns bound. Its pins were still placed by the pin placer, so its abstract was not yet pin-compatible with
release 1.1 (110 of 159 pin shapes differed). The flow has placed every pin from release 1.1's table since
then, which changes only the pins' wiring.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 13)
     - Enables only, no gates
     - 121 gates
   * - Synthesized cells, area (um2)
     - 48,423, 1,466,667
     - 57,639, 1,546,347
     - 46,031, 1,448,570
   * - Placed utilization
     - 53.1%
     - 55.7%
     - 52.5%
   * - Setup slack, func, slow corner (flow's report)
     - +0.833 ns
     - +0.06 ns
     - +0.92 ns
   * - Hold slack, fast corner
     - +0.044 ns
     - +0.09 ns
     - +0.09 ns
   * - sym tree in func: insertion, skew (extracted)
     - 2.120 ns, 0.535 ns
     - not measured
     - 2.405 ns, 0.382 ns
   * - scan_clk in shift: latest insertion
     - 2.137 ns (sym tree)
     - not measured
     - 2.381 ns (sym), 2.334 ns (rx), 2.338 ns (pclk)
   * - Power in the window (sign-off ``--only power``)
     - 84.108 mW (run 14)
     - 79.084 mW
     - 52.132 mW

The enables alone saved 5 mW, because the idle pipelines stopped toggling, but their multiplexers cost 5%
of area and 0.77 ns of setup slack. With the gates the multiplexers went, and registers fell from 36.39 to
16.08 mW, the clock tree from 19.89 to 11.92 mW and logic from 10.41 to 6.81 mW. The SRAMs stayed at
17.3 mW. Every own check that ran on the gated layout passed: clocks, chains (six sym chains of 978 or 979,
rx 81, pclk 281), the shift run through every chain, the controllers' capture pulses, the four-state reset
run on the RTL and on the netlist, utilization and the gate check. The gate check first failed on every gate:
repair had put pairs of inverters on scan_en, which the check did not follow. It now follows them and fails on
a test enable that takes scan_en inverted.
