Power
=====

Release 2.0 recovers power by clock gating and keeps the function of release 1.1 at every port in every
cycle. Its goal is 25% below release 1.1, both measured by sign-off's power check in func mode at the typical
corner over the steady-state window of the frozen bench's workload run. The window starts at the first block
start after memory initialisation (``u_seq.u_start.block_start`` at 11,306.071 ns, with INIT_DONE and
CTRL.ENABLE set) and ends with the run at 278,413.3 ns, which holds 25.04 blocks. Reset, initialisation and
the wait for the first block are left out, because there release 1.1 clocks every register while release 2.0
holds most of them.

Release 1.1
-----------

Release 1.1's layout, rebuilt from its commit, draws 84.11 mW in the window (``make power-baseline``, run 14),
against 82.90 mW over the whole run (run 13). The goal of release 2.0 is therefore at most 63.08 mW.

.. list-table:: Release 1.1 in the window, by class (mW)
   :header-rows: 1

   * - Class
     - Power
     - Share
   * - Registers
     - 36.39
     - 43%
   * - Clock tree
     - 19.89
     - 24%
   * - SRAMs
     - 17.42
     - 21%
   * - Logic
     - 10.41
     - 12%
   * - Total
     - 84.11
     -

The clock tree class holds every buffer on a clock net and the controllers' gate and OR cells. Logic that
has no unit in its name is counted to the units of the registers it drives, and a tree cell to the units of
the sinks below it.

.. list-table:: Release 1.1 in the window, by unit (mW)
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree
     - SRAMs
     - Logic
     - Total
   * - ``u_bin``
     - 15.94
     - 8.34
     - 0
     - 4.88
     - 29.16
   * - ``u_tf``
     - 11.85
     - 5.99
     - 0
     - 4.37
     - 22.21
   * - ``u_dec``
     - 3.26
     - 1.49
     - 0
     - 0.65
     - 5.41
   * - ``u_seq``
     - 2.43
     - 1.54
     - 0
     - 0.02
     - 3.98
   * - ``u_ups``, ``u_ups_rx``
     - 1.90
     - 1.33
     - 0
     - 0.18
     - 3.41
   * - ``u_apb``, synchronizers, controllers
     - 1.00
     - 1.01
     - 0
     - 0
     - 2.02
   * - Transform banks (four)
     - 0
     - 0.07
     - 14.39
     - 0.23
     - 14.69
   * - Other SRAMs (five)
     - 0
     - 0.13
     - 3.03
     - 0.07
     - 3.23

The sym_clk tree takes 18.78 mW of the 19.89 mW. A sym_clk register whose data never changes still draws
about 5.2 uW on its clock pin, and its share of a leaf buffer is about 2.3 uW, so a register that a closed
gate holds saves about 7.5 uW times the fraction of cycles in which its gate is closed.

Register duty
-------------

``make power-duty`` elaborates the RTL with each register's load condition as synthesis infers it, runs the
workload under the frozen bench and counts, in the window, the cycles in which each register group changes
and in which its load condition is true. Of release 1.1's 6,266 register bits, 4,608 had no load condition
at all and loaded in every cycle.

.. list-table:: Release 1.1 register duty by unit (sym_clk unless noted)
   :header-rows: 1

   * - Unit
     - Bits
     - Without enable
     - Mean change fraction
     - Mean load fraction
   * - ``u_bin``
     - 2,716
     - 1,887
     - 0.32
     - 0.75
   * - ``u_tf``
     - 1,934
     - 1,916
     - 0.41
     - 0.99
   * - ``u_dec``
     - 483
     - 311
     - 0.65
     - 0.71
   * - ``u_seq``
     - 416
     - 157
     - 0.04
     - 0.41
   * - ``u_ups``
     - 281
     - 207
     - 0.21
     - 0.74
   * - ``u_ups_rx`` (rx_clk)
     - 76
     - 44
     - 0.11
     - 0.65
   * - ``u_apb`` (pclk)
     - 308
     - 34
     - 0.001
     - 0.11

The transform is busy in 44 to 48% of the sym_clk cycles and the bin pass in about 22%, yet their pipelines
loaded in every cycle. The decimator's integrators, history and terms run at the full symbol rate, and only
its comb stages (once in 20 cycles) can be held. The rx_clk and pclk domains offer little: rx_clk's 91 bits
change in few cycles but their clock is not worth a gate, and pclk's 295 bits already had enables.

SRAM accesses
-------------

Release 1.1 issues almost no SRAM access whose data nobody uses. Each transform bank is read 615 times and
written 624 times a block, and every read is taken by a register that uses it. The unused accesses of the
whole block cost about 0.1 mW: reads of the words that T5's first pass zeroes (8 a bank and block), the last
pass's writes of words that the next block overwrites before any read (T2's words 0 to 31 of Y and T4's low
half of G, 15.7 a bank and block), and 1.3 reads of ``u_usq`` that fall into its tag window once after
initialisation. Release 2.0 drops the T5 reads and keeps the writes, because carrying a flag for them through
the eight pipeline stages costs more logic than the 0.2 mW they draw.

.. list-table:: SRAM accesses per block in the window
   :header-rows: 1

   * - SRAM
     - Reads
     - Writes
     - Energy per access (pJ, read/write)
   * - ``u_bank0`` to ``u_bank3`` (each)
     - 615.4 (port A)
     - 623.7 (port B)
     - 26.0 / 33.5
   * - ``u_coef``
     - 128.8
     - 128.8
     - 68.9 / 80.0
   * - ``u_xdl``
     - 127.8
     - 63.9
     - 26.0 / 33.5
   * - ``u_txh``
     - 66.5
     - 64.0
     - 14.2 / 18.5
   * - ``u_adcq``
     - 63.9
     - 64.0
     - 14.2 / 18.5
   * - ``u_usq``
     - 64.0
     - 63.9
     - 14.2 / 18.5

Clock gates
-----------

Release 2.0 clocks every register group that holds most of the time through a latch-based library gate,
``ec_clock_gate`` on ``sg13g2_slgcp_1``. Each group is at least four bits that share one load condition,
which comes from the schedule: a valid bit that travels with the data down a pipeline, or the flag of the
pass that uses the group. A unit-wide condition is part of each group's enable, so every register sits at
most one gate below its controller's tree. The enables come from registers or one level of logic after
them, because a gate's clock pin is reached a gate and a leaf buffer ahead of its registers.

The RTL instantiates the gates. Synthesis turns no load enable of this design into a gate: every unit clock
comes through a controller's OR cell and every unit reset from a reset synchronizer, and behind that pair
the synthesis tool keeps each enable as a multiplexer (``tools/README.rst`` gives the runs). Each gate's
test enable is tied low in the RTL, and the scan swap of the layout joins it to ``scan_en``, so every register
is clocked while the chains shift and capture tests the functional enables. The gate's latch is not on a
chain. ``make check-gates`` shows every gate's test enable on the scan_en network, one gate level and at
least four registers for each enable.

.. list-table:: Gated groups
   :header-rows: 1

   * - Unit
     - Gates
     - Groups
   * - ``u_tf``
     - 25
     - decode registers, read address, the four bank output registers, the eight pipeline stages, the bank
       write port, and in each butterfly its operands, three product stages and outputs
   * - ``u_bin``
     - 63
     - every stage of the bin datapath (reciprocal, multipliers, dot products, lane tokens, item
       registers, coefficient delay line, Nyquist power), the SRAM capture registers ``coef_q`` and
       ``xdl_q``, the coefficient and spectrum port registers, the bank read and write ports, item flags,
       pass counters and event shift registers
   * - ``u_seq``
     - 18
     - block registers, snapshot, configuration, busy count, transmit history and load writes, and the
       initialisation's write addresses
   * - ``u_ups``
     - 10
     - request address and word, the five tag index stages with the ADC words, replica word, difference and
       error stages, output queue port and bank write port
   * - ``u_dec``
     - 5
     - the two comb stages, their delay lines and the output sample

The controllers, every synchronizer stage, the reset synchronizers, handshake and event-toggle registers and
the SRAM clock pins are never gated, nor registers whose synchronous clear lies outside their enable. The
decimator's integrators, history and terms and the transform's read select run in every cycle. The rx_clk
domain keeps its multiplexer enables: a gate on ``u_ups_rx.queue_word`` would save about 0.08 mW and add a
stage to its tree. The pclk registers already load only on APB writes.

Registers that may differ
-------------------------

While its gate is closed a register holds, where release 1.1 went on loading. Its value may then differ from
release 1.1's, which is allowed only where no output depends on it. In every group below each reader is
qualified by the valid bit that opens the gate, or the value is loaded again before its next use.

.. list-table::
   :header-rows: 1

   * - Groups
     - Differ while
     - Why no output depends on them
   * - ``u_tf`` decode registers, pipeline stages and butterflies
     - the stage's valid bit is low
     - used only under ``dec_valid`` and the stage valid bits, and written to a bank only under
       ``stage_valid[7]``
   * - ``u_tf`` bank address and write data
     - no read or write is issued
     - the macro ignores them while its enable is low
   * - ``u_tf`` bank output registers
     - after a skipped T5 read
     - the operand is zeroed, and otherwise the macro's output holds between reads
   * - ``u_bin`` datapath stages, gradient and replica registers
     - between passes
     - each value that crosses two lanes is loaded again by the first item of the next pass
   * - ``u_bin`` ``coef_q``, ``xdl_q``, coefficient and spectrum port registers, bank ports
     - between reads and while idle
     - read only at a fixed delay after their own read, and the SRAM enable is low otherwise
   * - ``u_bin`` ``pass_cycle``
     - the cycle after a pass
     - read only inside a pass
   * - ``u_seq`` busy count
     - between blocks
     - read at the end of a block and at the subtract start, both inside the block
   * - ``u_seq`` transmit history, load writes, initialisation addresses
     - between uses, and a few cycles after reset
     - each reader is qualified by its valid bit
   * - ``u_ups`` request, tag, difference, error, output queue and bank write stages
     - their valid bits are low
     - every consumer, the top's bank client multiplexer included, is qualified by those valid bits
   * - ``u_dec`` comb stages and delay lines
     - between their strobes
     - read only under the strobe of the next stage

Clock tree
----------

Each gate is a stage of its controller's tree. The tree builder places the gates at the level of a leaf
stage, builds a subtree behind each of them and balances those branches against the free ones level by
level, so every sink has the same number of stages from its controller. It reports less skew than the timer
reads once the tree stands (0.45 ns against 0.77 ns on the first trial tree), so the flow bounds its skew at
0.30 ns (run 15). On the signed-off layout the sym tree's skew is 0.427 ns and its insertion 2.517 ns in
func (run 16), against 0.535 ns and 2.120 ns in release 1.1. A gate's clock pin is reached about one leaf stage before
its registers, which its enable path has to meet as the timer's clock-gating setup check.

Expected saving
---------------

A sym_clk register behind a closed gate saves about 7.5 uW, its clock pin and its share of a leaf buffer
(5.2 and 2.3 uW, release 1.1 in the window). ``make power-duty`` counts how often each gate is open in the
window, and ``make power-duty-compare`` joins release 1.1's and 2.0's groups and prices every cycle in which a
gate stays closed at that figure, scaled by the clock's frequency. 5,327 of the 6,272 register bits are gated.

.. list-table:: Expected saving by unit, from the cycles in which the gates stay closed
   :header-rows: 1

   * - Unit
     - Saving (mW)
   * - ``u_bin``
     - 17.0
   * - ``u_tf``
     - 7.7
   * - ``u_seq``
     - 2.4
   * - ``u_ups``
     - 1.7
   * - ``u_dec``
     - 1.0
   * - All
     - 29.9

The same join priced by the change in load fraction alone gives 22.0 mW, because it counts nothing for a
group whose release 1.1 enable already held its data while its clock pins still toggled (all of ``u_dec``).
The logic saves a few mW more where the idle pipelines stop toggling, and the SRAMs' 17.4 mW stays. Release
2.0's signed-off layout draws 52.72 mW in the window, 31.4 mW or 37% below release 1.1 (run 16): registers
16.32 mW, clock tree 12.41 mW, SRAMs 17.32 mW and logic 6.67 mW.
