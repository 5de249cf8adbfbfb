===============================
16 Release 2.0, first sign-off
===============================

Run 16 is the first whole sign-off of release 2.0, the block rebuilt from RTL with 121 clock gates and every
pin where release 1.1 has it. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit f3c21bf built the
layout from RTL to GDS and gave ``SIGNOFF PASS`` (29 checks passed; frozen, rebuilt, levels and faults had
nothing to judge, and record wrote ``runs/signoff.csv`` anew). Every own check passed, the lockstep run of
the final netlist against release 1.1's RTL among them. The lines are in ``16_signoff_excerpt.txt``.

The run before it, on commit 1b6c1bb's RTL, failed sign-off's rtl check alone, with every other check that
had finished passing::

    ERROR rtl          0 of 1 items passed, 206 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Sign-off's RTL reader collects an unpacked array into a memory, and 19 arrays of ``u_bin`` had their
elements behind different clock gates, so each memory had write ports on several clocks and could not be
mapped. Commit f3c21bf gives each such element a register of its own. The frozen bench, the lockstep check,
the bin unit bench and a Yosys reading in the same steps as sign-off's then passed, and so did the rtl check
of this run. The earlier run was stopped during its DRC check once this was known.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 13 and 14)
     - Release 2.0 (run 16)
   * - Power in the steady-state window
     - 84.108 mW
     - 52.721 mW (goal at most 63.081 mW), 37.3% below
   * - Registers, clock tree, SRAMs, logic
     - 36.39, 19.89, 17.42, 10.41 mW
     - 16.32, 12.41, 17.32, 6.67 mW
   * - Latency, block cycles
     - 96, 1,026
     - 96, 1,026 (exact goals)
   * - Setup slack, func and capture, slow corner
     - +0.833 ns
     - +0.684 ns
   * - Setup slack, shift, slow corner
     - +2.199 ns
     - +2.553 ns
   * - Hold slack, fast corner
     - +0.044 ns
     - +0.050 ns
   * - Synthesized cells, cell area
     - 48,423, 887,017 um2
     - 46,022, 888,737 um2
   * - Clock gates, registers behind them
     - 6 (controllers)
     - 6 and 121, 5,288 of 6,279
   * - sym tree in func: insertion, skew
     - 2.120 ns, 0.535 ns
     - 2.517 ns, 0.427 ns
   * - Scan chains
     - 6 of 988 or 989, 81, 281
     - 6 of 978 or 979, 81, 281
   * - Static IR drop, VDD and VSS
     - 0.055%, 0.058%
     - 0.067%, 0.116%
   * - Mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Line and branch coverage
     - see verification note
     - 98.3%, 96.1%

The sym tree figures are ``make check-clocks`` on the final layout with extracted wires. Sign-off's own tree
check passed in every mode. The setup slack fell by 0.15 ns against release 1.1. The worst path now runs
from the transform's read select (``u_tf.rd_select``) through the bank read data to the subtract stage
(``u_ups.difference``). Release 1.1's worst path was not compared path by path.

Mutants 8, 18, 21, 101 and 107 survived sign-off's draw. They and the reason no test at the ports tells them
from the design are in the verification note (Release 2.0). The rtl check compared 805 of its 21,179 points
on 20,000 random cycles rather than by proof, all in the bin datapath's products.

Not run here: DRC's density rules, and IR drop with the chip's bumps (each rail is fed at its TopMetal1
pins). The power figure comes from a simulation without cell delays, so glitch power is left out.
