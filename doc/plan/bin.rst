Bin processor
=============

The bin processor (``u_bin``, module ``ec_bin``) runs the bin pass of every block. For each of the 64 spectrum
words and each partition it applies the constraint correction, forms the replica, the normalised gradient of
the previous block and the leaked coefficient update, and it smooths the bin power. Word 0 carries two real
bins (DC and Nyquist) and is processed as two real bins throughout. The arithmetic is the one of the numerics
chapter, and ``model/ec_bin.py`` is the reference that the unit testbench holds the RTL to, word for word.

u_bin is the only master of u_coef and u_xdl. It reaches the banks through the two client read ports and the
two client write ports of the transform engine, which it uses only between ``bin_start`` and ``bin_done``.

Structure
---------

We call one bin and one partition an item. Items enter every second cycle in bin order (``k`` = 0 to 63,
``p`` = 0 to ``P - 1`` within a bin), because u_coef is single-port and takes one read and one write per item.
Inside the datapath an item is split into two lanes in consecutive cycles: lane 0 computes the real parts (DC
in word 0), lane 1 the imaginary parts (Nyquist). Every multiplier therefore serves one lane per cycle, and the
datapath needs five 24 by 16-bit and five 16 or 17 by 16-bit multipliers instead of twice that.

- ``ec_bin`` holds the command interface, the item and bank read schedule, the memory port registers, the
  memory clear and the readback.
- ``ec_bin_datapath`` holds the arithmetic pipeline, with ``ec_bin_recip`` (reciprocal seed and Newton step),
  ``ec_bin_dot`` (sum or difference of two products) and ``ec_bin_mul`` (two-cycle multiplier).
- Every multiplier takes two cycles: partial products on the low and high bytes of the second operand, then
  their sum. A 24 by 16-bit product in one cycle does not fit the period at the slow corner.

The reciprocal of ``S + DELTA`` needs ``S``, which arrives with ``W_0`` from u_coef. The step factor of a bin is
therefore ready in cycle 15 of the bin's first item, and W and S of every item wait for it in a delay line of
item registers. Everything else (X(b), R, E, X(b-1-p)) is read so that it arrives when it is used, which
keeps the delay line to 64 bits per item.

Interface
---------

.. list-table:: Ports of ec_bin (sym_clk, reset ``rst_n`` from sym_rst_sync_n)
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``bin_start``
     - in
     - 1
     - one-cycle start of a bin pass; taken only while ``bin_busy`` is low
   * - ``bin_clear``
     - in
     - 1
     - one-cycle start of the memory clear; taken only while ``bin_busy`` is low and ``bin_start`` is low
   * - ``bin_part_new``, ``bin_part_old``
     - in
     - 2, 2
     - ``c(b)`` and ``c(b-1)``
   * - ``bin_slot``
     - in
     - 2
     - ``b mod 4``; bit 0 selects region XA or XB for X(b)
   * - ``bin_skip_constraint``
     - in
     - 1
     - the pass does not subtract R
   * - ``bin_no_update``
     - in
     - 1
     - the pass applies neither gradient nor leakage, so ``W'' = W'``
   * - ``bin_cfg_clear``
     - in
     - 1
     - CLEAR: every W reads as zero and the bin power restarts with ``S' = q``
   * - ``cfg_step``, ``cfg_leak``, ``cfg_delta``
     - in
     - 16 each
     - configuration snapshot of the block
   * - ``bin_busy``
     - out
     - 1
     - high from the cycle after a start or clear until ``bin_done``
   * - ``bin_done``
     - out
     - 1
     - one-cycle pulse in the cycle in which ``bin_busy`` falls
   * - ``rb_req``, ``rb_partition``, ``rb_bin``
     - in
     - 1, 2, 6
     - readback request (synchronised level) and the address ``{partition, bin}``, stable while ``rb_req`` is high
   * - ``rb_ack``, ``rb_data``
     - out
     - 1, 48
     - readback acknowledge and the word's bits 47:0 (``{W re, W im}``), held while ``rb_ack`` is high
   * - ``tf_rd0_*``, ``tf_rd1_*``
     - out, in
     - ``valid``, ``region[3:0]``, ``word[5:0]``, ``data[31:0]``
     - client reads; data returns ``TF_READ_LATENCY`` (3) cycles after the request
   * - ``tf_wr0_*``, ``tf_wr1_*``
     - out
     - ``valid``, ``region[3:0]``, ``word[5:0]``, ``data[31:0]``
     - client writes, region Y on port 0 and region G on port 1
   * - ``coef_*``
     - out, in
     - ``en``, ``we``, ``addr[8:0]``, ``wdata[63:0]``, ``wmask[63:0]``, ``rdata[63:0]``
     - u_coef, ``wmask`` tied to all ones
   * - ``xdl_*``
     - out, in
     - ``en``, ``we``, ``addr[7:0]``, ``wdata[31:0]``, ``rdata[31:0]``
     - u_xdl

All outputs to the memories and the client ports come straight from registers, and ``coef_rdata`` and
``xdl_rdata`` go into registers at the pins with no logic in front of them. The flags and the configuration are
registered in the cycle that takes ``bin_start``, so u_seq may change them once the pass has started.

The first pass after a memory clear restarts the bin power with ``S' = q`` by itself, which is the rule of the
numerics chapter for the first block after initialisation. u_seq needs no flag for it.

Readback arbitration
--------------------

u_bin serves a readback only in a cycle in which it is idle and neither ``bin_start`` nor ``bin_clear`` is
high. A start always wins and is never delayed, so u_seq arbitrates nothing and connects ``rb_*`` from u_apb
straight to u_bin. A request that arrives during a pass or a clear waits for its end, at most 408 cycles (3.4 us)
at P = 3.

1. ``rb_req`` high, ``rb_ack`` low and u_bin idle: u_coef is read at ``{rb_partition, rb_bin}``.
2. Four cycles later ``rb_data`` holds bits 47:0 of the word and ``rb_ack`` is high.
3. ``rb_ack`` falls in the cycle after ``rb_req`` is seen low. The next request is served after that.

A start in the cycle after a readback read is safe, because the pass touches u_coef two cycles after it starts.
The word read is the one written by the last pass that ended before the read, so a readback never sees a half
updated bin. Partition 3 with bin 0 returns bits 47:0 of the Nyquist power word, which are zero.

Memory layout
-------------

.. list-table:: u_coef words as u_bin writes them
   :header-rows: 1

   * - Address
     - Bits 63:48
     - Bits 47:24
     - Bits 23:0
   * - ``{0, k}``
     - ``S(k)`` (DC power for ``k = 0``)
     - ``W_0`` re (DC for ``k = 0``)
     - ``W_0`` im (Nyquist for ``k = 0``)
   * - ``{p, k}``, ``p`` = 1 to ``P - 1``
     - 0
     - ``W_p`` re
     - ``W_p`` im
   * - ``{3, 0}``
     - Nyquist power
     - 0
     - 0

Addresses 256 to 511 are never used. u_xdl holds X(j) of bin ``k`` at ``{j mod 4, k}``. The memory clear writes
zero to addresses 0 to 255 of both memories, one word a cycle, and ``bin_done`` follows 257 cycles after
``bin_clear``.

Schedule of an item
-------------------

Cycle 0 of the pass is the first cycle with ``bin_busy`` high. Item ``i`` reads u_coef in its cycle 0, which
is cycle ``3 + 2 i`` of the pass. The bank words of a bin are
read by its first item (``p = 0``). Reads of u_coef and u_xdl fall in even cycles of the item grid and writes
in odd ones, so no access of one memory ever meets another.

.. list-table:: Accesses, in cycles of the item (presented at the port)
   :header-rows: 1

   * - Cycle
     - Access
     - Items
   * - 0
     - u_coef read of ``{p, k}``
     - every item
   * - 7
     - bank read of E(b-1) at ``bitrev6(k)`` (port 0)
     - first item of a bin
   * - 10
     - bank read of X(b) (port 0) and R from region G (port 1) at ``bitrev6(k)``
     - first item of a bin
   * - 12
     - u_xdl read of X(b-1-p) at ``{(b - 1 - p) mod 4, k}``
     - every item
   * - 15
     - u_xdl write of X(b) to ``{b mod 4, k}``
     - first item of a bin
   * - 21
     - bank write of Y(k) to region Y at ``bitrev6(k)`` (port 0)
     - last item of a bin
   * - 21
     - u_coef write of ``{p, k}``
     - every item
   * - 21
     - bank write of the T4 input to region G at ``bitrev6(k)`` (port 1)
     - item with ``p = c(b)``

The bank reads of a bin go to two regions at one word, and the Y and G writes of one cycle always go to one
word, so the transform engine's bank map keeps each pair in two banks. Region G is read for R in cycle 10 of a
bin's first item and overwritten with the T4 input in cycle 21 of its item ``c(b)``, so each word is read before
it is written. For ``k = 0`` the Nyquist power is read from ``{3, 0}`` in cycle 1 of the pass and written back
in cycle ``3 + 128 P``, after the last u_coef read.

With ``TF_READ_LATENCY`` other than 3 the bank reads move so that their data still arrives in cycles 10 and 13.

Pipeline
--------

Stage ``j`` of the datapath holds lane 0 of an item in its cycle ``3 + j`` and lane 1 one cycle later. An item
register is loaded while lane 0 is in the stage before it, so it holds the item for both lanes.

.. list-table:: Datapath stages
   :header-rows: 1

   * - Stage
     - Work
   * - entry (cycle 2)
     - W and S from u_coef into the delay line
   * - 0
     - ``D = S + DELTA``, leading zeros, mantissa (S of the Nyquist word in lane 1 of ``k = 0``)
   * - 1 to 5
     - seed table, ``c = (2^33 - m y0) >> 16``, ``y1 = y0 c`` rounded and clamped
   * - 6, 7
     - ``f = STEP y1`` rounded
   * - 8, 9
     - ``a = E f`` rounded; E from the bank
   * - 10
     - a and n of both lanes of the bin's first item into the bin registers
   * - 11
     - ``W' = sat(W - R 2^6)`` on partition ``c(b-1)``, X(b-1-p) from u_xdl, replica spectrum
   * - 12, 13
     - replica products, gradient products, ``W' LEAK``, ``X^2``
   * - 14
     - replica accumulation over the partitions, gradient shift by ``16 - n``, power sample ``q``
   * - 15
     - ``Y`` rounded and saturated, ``W'' = sat(L + G)``, ``S'``
   * - 16
     - both lanes paired: coefficient word, T4 input, replica word

Operands that change between the lanes (the replica spectrum and the gradient's ``a``) sit in pairs of registers
that swap every cycle, so the multiplier inputs come from registers. Word 0 does not swap its replica spectrum,
because each lane multiplies its own real bin there.

Cycle count
-----------

The pass takes ``128 P + 24`` cycles: ``bin_done`` rises that many clock edges after the edge that takes
``bin_start``. The last client write is presented one cycle before ``bin_done``.

.. list-table:: Bin pass length
   :header-rows: 1

   * - P
     - 1
     - 2
     - 3
   * - cycles from ``bin_start`` to ``bin_done``
     - 152
     - 280
     - 408
   * - plan's estimate (64 words, 2P a word, 20 of pipeline)
     - 148
     - 276
     - 404

The 24 cycles above ``128 P`` are the start, the 21 cycles from an item's u_coef read to its write, and the
end of the pass.

Verification
------------

``tests/unit/bin/run.sh`` builds the unit testbench for P = 1, 2 and 3 with the kit's SRAM models inside the
project's wrappers and a model of the client ports, and runs four cases of six consecutive passes for each P.
``tests/unit/bin/make_cases.py`` writes the vectors of a case from ``model/ec_bin.py``: random coefficients,
bin powers, spectra in u_xdl and all five regions, random flags and random STEP, LEAK and DELTA (0 and
``0xffff`` included). The starting contents use magnitudes from 4 bits to full scale, so that the replica, the
constraint, the gradient, the update and the T4 input all saturate in some bins (about 4,100 saturations over
the 12 cases). After every pass the testbench compares all 256 words of
u_coef and u_xdl and regions Y and G with the model, and the pass length with the figure above. It also checks
that two client accesses in one cycle are one word of two regions, and never Y with XA, runs the memory clear
twice (before the first pass and before one random pass, which restarts the bin power), and reads back nine
words, one of them requested during a pass.

The testbench also checks that no control output of u_bin is unknown during reset. All 12 cases pass in
Verilator and in the team's four-state simulator; the script runs Verilator.

The check fails on a bad vector: a flipped bit in the expected u_coef or region G contents is reported as a
mismatch, and holding the bin power restart off fails every case.

Synthesis
---------

We synthesised u_bin alone at the slow corner (1.08 V, 125 C) with the team's settings (registers kept,
polarity kept), a clock of 8.333 ns with 250 ps uncertainty, u_coef data arriving 6.7 ns and u_xdl data 5.6 ns
after the clock, and 2 ns at the other ports.

.. list-table:: u_bin alone, slow corner
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 22,413
   * - registers
     - 2,679
   * - area
     - 319,652 um2 (41% of it registers)
   * - slack by the synthesis estimate of the layout
     - +0.15 ns, partial products of a replica multiplier (stage 12)
   * - slack by ideal clocks before repair
     - -1.10 ns, partial products of the leakage multiplier (stage 12)
   * - same RTL, clock of 6.8 ns
     - met with 0.03 ns by the estimate, 23,130 cells

Synthesis sizes the gates only as far as the clock asks, so the small slack at 8.333 ns is not the limit of the
RTL: the same source meets 6.8 ns by the estimate for 1% more area, about 1.5 ns of margin at the slow
corner. The slack by ideal clocks is taken before any sizing and is not a figure to close on. The limiting
stages are the partial products of the 24 by 8-bit halves (stage 12) and the sums after them (stage 13).

Two deeper versions were tried and not kept. A third stage in ``ec_bin_dot`` (products registered before
their sum) left the estimate at +0.19 ns for 286 more registers. Partial products on three slices of the
second operand, together with that stage, gave +0.09 ns with 3,213 registers and 24,315 cells.

The plan's estimate for the whole block is about 31,000 cells, so u_bin alone takes most of it, because the
numerics need ten products of 24 by 16 bits per item at one item every second cycle.
