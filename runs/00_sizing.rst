==============================
00 Sizing of NUM_PARTITIONS
==============================

The requirements plan two partitions, accept one to three, and ask for about 31,000 placed cells. We
synthesized the complete RTL of commit 1dfcda9 once for each partition count, with the flow's synthesis
script and the functional SDC, the only change being the top's ``NUM_PARTITIONS`` parameter.

.. list-table::
   :header-rows: 1

   * - NUM_PARTITIONS
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Block cycles (budget 1,216)
   * - 1
     - 51,960
     - 6,330
     - 1,504,058
     - 889 (schedule chapter)
   * - 2
     - 51,742
     - 6,330
     - 1,500,134
     - 1,026 (bench ``workload``, BUSY_MAX)
   * - 3
     - 51,778
     - 6,330
     - 1,501,923
     - 1,145 (schedule chapter)

The partition count changes only the depth of address counters and the number of coefficient words that
the bin pass walks through, because the bin processor serves the partitions of a bin one after another
with the same multipliers. The three counts lie within 0.4% of each other, and two partitions give the
smallest. Every count fits the schedule, so the sizing keeps ``NUM_PARTITIONS`` = 2, the plan's value and
the one nearest 31,000 cells.

The design is still about 1.7 times the requirements' estimate of 31,000 cells. Nothing was padded or cut.
The transform engine (about 18,000 cells, two butterflies with 16 by 16 complex multipliers and an
eight-stage pipeline) and the bin processor (about 22,400 cells, five 24 by 16 and five 16 by 16
multipliers at one partition of a bin every second cycle) hold over three quarters of the logic. Both are
set by the block period: the bin pass at two partitions takes 280 of the 1,280 cycles with the present
multipliers, and halving them would make it about 540 cycles and break the 1,216-cycle budget.

These counts come from a synthesis whose constraints let one far-missed path relax the whole clock (see
the flow's synthesis log, the note on rx_clk missed by 5.99 ns), so the cell count after that is mended
may move by a few percent.
