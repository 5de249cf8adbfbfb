Block schedule and upstream path
================================

The ADC samples pace the block. u_ups_rx writes ADC sample ``n`` to u_adcq at address ``n mod 256`` and
publishes the count of samples written as a 10-bit Gray pointer. u_seq follows that pointer in sym_clk and
starts block ``b`` when it reaches ``64 b + 64``, that is when sample ``64 b + 63`` is in u_adcq. The block then
runs its passes once, in a fixed order, and writes its 64 cancelled samples to u_usq before the rx side needs the
first of them. The rx side reads cancelled sample ``n - L`` when it writes sample ``n``, so the latency is ``L``
sample periods whatever the phase between rx_clk and sym_clk.

Passes
------

u_seq starts each pass with a one-cycle start pulse and waits until the unit's busy signal falls. A unit raises
busy in the cycle after its start pulse. After a pass that writes the banks through the transform engine's client
ports (load, bin pass, subtract pass, initialisation) u_seq waits four more cycles, so that the last client write
has landed before the next transform reads. T4 and T5 run as one transform command, so the engine drains its
pipeline once for both.

.. list-table:: Passes of one block
   :header-rows: 1

   * - Pass
     - Unit
     - Work
   * - load
     - u_seq (``ec_seq_load``)
     - 64 transmit samples from u_txh into words 32 to 63 of region X[b mod 2], and a copy into words 0 to 31 of
       region X[(b+1) mod 2]
   * - T1
     - u_tf
     - forward transform of X[b mod 2]
   * - bin pass
     - u_bin
     - replica Y(b), gradient of block b-1, coefficient update, bin power
   * - T2
     - u_tf
     - inverse transform of Y
   * - subtract
     - u_ups
     - ``e = d - y`` for 64 samples into u_usq and region E
   * - T3
     - u_tf
     - forward transform of E
   * - T4 and T5
     - u_tf
     - inverse transform of G, zeroing of its first half, forward transform

The counts below were measured in the top-level smoke run (``tests/unit/top``), from the start of the load to
the start of the next pass. They include the two cycles of each start handshake and the drain after each client
pass. The load always takes 41 cycles. A decimator write costs it one read slot, and its read window always
holds one or two writes, so the 64 reads take 33 cycles either way.

.. list-table:: Block schedule in sym_clk cycles
   :header-rows: 1

   * - Pass
     - P = 1
     - P = 2
     - P = 3
   * - load
     - 41
     - 41
     - 41
   * - T1
     - 127
     - 127
     - 127
   * - bin pass
     - 158
     - 286
     - 414
   * - T2
     - 127
     - 127
     - 127
   * - subtract
     - 77
     - 77
     - 77
   * - T3
     - 127
     - 127
     - 127
   * - T4 and T5
     - 241
     - 241
     - 241
   * - total (BUSY_MAX)
     - 898
     - 1,026
     - 1,154
   * - subtract start after load start
     - 454
     - 582
     - 710

The budget is 1,216 cycles, 95% of the 1,280-cycle block period. Every partition count fits, with 62 cycles to
spare at P = 3, because the transform engine follows one pass with the next without draining: the five
transforms take 622 cycles against 775 in the plan's schedule. BUSY_MAX reads the total of the slowest block since its
last read. A block start that finds the previous block still running is dropped and flagged by an assertion,
since it would break the latency.

Block start
-----------

u_seq synchronises the Gray pointer with two flops, converts it to binary and compares it with the pointer it
tracks:

* A step of +1 is accepted. A sample arrives every 20 sym_clk cycles, so the synchronised pointer never moves
  by more than one code between two samples of it.
* A step onto a multiple of 64 starts a block, if the tracked pointer has been on a multiple of 64 since the last
  restart. The block's first sample is the pointer less 64.
* Any other change is a restart, and so is the rx side being in reset (seen as a level through two sym_clk
  flops). No block starts, and the tracked pointer takes the new value. A new value on a multiple of 64 counts
  as aligned, so after an rx reset (pointer 0) the first block starts at pointer 64.
* During initialisation no block starts. Starts resume at the first multiple of 64 that the Gray pointer
  reaches after the sym_clk edge on which u_seq's initialisation-done flag rises. A pointer change that meets
  that edge within the first synchroniser flop's setup and hold window can count on either side of it.

For eight cycles after a sym reset the pointer is taken as it is, because the synchroniser and the converter
come out of reset at 0. It counts as aligned, because a sym reset leaves the rx count and its block boundaries
where they were, so starts resume at the first boundary that the rule above allows and not one block later. A restart is reported (STATUS.RESTART) only once initialisation is done, and a restart
that lasts several cycles (an rx reset) is reported once.

Transmit alignment
------------------

u_dec writes each decimated sample to u_txh port A at the address of its own write pointer, and has priority
on that port. At each block start the load captures the write pointer and moves its applied pointer ``A``:

* by exactly 64 when the captured pointer is within one sample of ``A + 64``,
* by 65 when it is two or more samples ahead, and by 63 when it is two or more samples behind. Each of these is
  a transmit slip (STATUS.SLIP, SLIP_COUNT).

The first block after initialisation or a restart takes ``A`` from the captured pointer, with no slip. The block
loads decimated samples ``A - 65`` to ``A - 2``. Ending the block two samples before ``A`` keeps every sample
that it reads written, because ``A`` can be one sample ahead of the captured pointer. In the terms of the
numerics chapter, ``p(b) = A - 1``.

The synchroniser moves the captured pointer by one sample from block to block when a decimator write falls
near the block start. The band of one sample keeps that jitter from toggling the alignment, so a slip is
counted once for each sample of real drift between rx_clk and sym_clk. At 0.5% of drift the unit bench counts
5 slips in 18 blocks, against 5.8 expected.

The load reads two samples a cycle, on port B and on port A, and reads only on port B in a cycle in which u_dec
writes. An assertion checks that no decimator write is refused.

Latency
-------

The rx side reads the first sample of block ``b`` (sample ``64 b``) when sample ``64 b + L`` arrives,
``(L - 63) x 20`` sym_clk cycles after the last sample of the block. In that time:

* the pointer of sample ``64 b + 63`` crosses to sym_clk and starts the block (two rx_clk cycles to the pointer
  register, two or three synchroniser flops, the converter and the start register),
* the passes before the subtract pass run (454 + 128 (P - 1) cycles, table above),
* the subtract pass writes its first word to u_usq (9 cycles after its start),
* and one sample period (20 cycles) is kept for rx_clk phase steps and the crossing itself.

The start and the first write together measured 16 cycles, and we allow 20.

This gives ``L >= 63 + (S + 40) / 20`` with ``S`` the subtract start after the load start. The later samples of
the block are written one a cycle and read one every 20 cycles, so the first sample is the one that binds. We
take ``L`` in steps of 8 per partition:

.. list-table:: Latency
   :header-rows: 1

   * - P
     - S, worst case (cycles)
     - least L
     - L
     - measured write-to-read margin
   * - 1
     - 454
     - 88
     - 88
     - 257 ns
   * - 2
     - 582
     - 95
     - 96
     - 523 ns
   * - 3
     - 710
     - 101
     - 104
     - 790 ns

``L`` is a constant of the top level and reads in the LATENCY register. u_seq asserts that every subtract pass
starts within ``(L - 63) x 20 - 40`` cycles of its load, so a change to a pass that eats the margin fails in
simulation. u_usq holds 256 words, so a word is overwritten 256 - L samples after it is read, and u_adcq is read
by the subtract pass long before sample ``n + 256`` overwrites sample ``n``.

A cancelled sample appears on ``us_data`` with ``us_valid`` four rx_clk cycles after the ``adc_valid`` of sample
``n + L``: one input register, the queue read, the register at the queue pins and the output register.

Upstream path
-------------

The subtract pass (u_ups) reads sample ``64 b + i`` from u_adcq port B and word ``32 + i / 2`` of region Y, one
sample a cycle, and for each sample:

* rounds the replica to the ADC scale, ``y' = (y + 1) >> 1``,
* writes ``e = sat14(d - y')`` into region E, ``e << 2``, as pairs in words 32 to 63, with zeros in words 0 to 31,
* writes ``{n[9:8], v}`` to u_usq at address ``n mod 256``, where ``v`` is ``e``, or ``sat14(d)`` while ENABLE
  is low, or 0 in the first blocks after a start (below).

The rx side (u_ups_rx) registers ``adc_data`` and ``adc_valid``, and for each accepted sample writes u_adcq,
reads u_usq at ``(n - L) mod 256`` and presents the word's 14 bits with ``us_valid``. It presents 0 and pulses
``underrun`` instead when

* the tag of the word differs from bits 9:8 of ``n - L`` (nothing was written for that sample),
* initialisation is not done (``init_done`` seen through two rx_clk flops) or the sym side is in reset,
* or the sample counter has not yet reached ``L`` since the rx side left reset.

A sample that arrives fewer than 12 rx_clk cycles after the last sample taken is refused: it is neither written
nor answered. A refused pulse does not restart the count. This keeps the Gray pointer moving at most once every
12 rx_clk cycles, which the +1 step rule relies on. ``overrun`` pulses for the first refusal after each sample
taken. Two pulses can still come two rx_clk cycles apart (a refusal, a sample taken and a refusal), but no three
come within 14 cycles, and the event crossing into pclk carries both (clocking chapter, Crossings).

Start-up and restarts
---------------------

A start is the first block after initialisation or after a restart. u_seq counts the blocks since the last
start (``r``, saturating at 3), advances the count when a block's load starts, and gives each block these flags:

.. list-table:: First-block flags
   :header-rows: 1

   * - Flag
     - Set when
     - Effect
   * - ``ups_zero``
     - ``r < P``
     - the block writes zeros, with the correct tag, to u_usq
   * - ``bin_no_update``
     - ``r < P`` or FREEZE
     - the bin pass applies no gradient and no leakage
   * - ``bin_skip_constraint``
     - ``r < 2`` or FREEZE
     - the bin pass does not subtract the T5 result
   * - ``bin_cfg_clear``
     - CLEAR in this block's snapshot
     - the bin pass clears the coefficients and restarts the bin power

A restart during a block leaves that block's passes running. Its gradient is applied by the next block and its
T5 result is used by the next block, and both are discarded there because the next block has ``r = 0``. These
rules are the ones of the numerics chapter, which the datapath model follows.

Initialisation
--------------

After sym_rst_n u_seq clears every memory region that a block reads before it writes it. The clears run side by
side, and u_seq's initialisation-done flag rises when all have finished, on the 272nd rising sym_clk edge after
sym_rst_n rises, counting the two edges of the reset synchronizer. STATUS.INIT_DONE follows two to three pclk
cycles later.

.. list-table:: Initialisation
   :header-rows: 1

   * - Memory
     - By
     - Words
   * - u_coef, u_xdl
     - u_bin (``bin_clear``)
     - 256 each
   * - regions XA, XB, Y, E and G
     - u_seq, through the client write ports
     - 320, two a cycle
   * - u_txh
     - u_seq, port B
     - 256, one a cycle from address 0, always ahead of the decimator's writes
   * - u_usq
     - u_ups, port A
     - 256, starting 8 cycles after INIT_DONE fell

u_usq is cleared last so that the rx side has seen INIT_DONE fall before a word it might read changes. Until the
first blocks have written them, the cleared words hold 0 with tag 0 and present 0, with an underrun where the
tag differs.

CLEAR does not initialise anything. The bin pass of the block whose snapshot has CLEAR set clears the
coefficients and the bin power, and ``clear_done`` pulses when that pass ends. The output keeps running.

Configuration snapshot
----------------------

u_seq requests a snapshot at every block start and after its own reset, with a four-phase handshake to u_apb:
it raises ``snap_req``, takes the bundle when the synchronised ``snap_ack`` is high, drops ``snap_req`` and waits
for ``snap_ack`` to fall. A block start while a handshake is open requests nothing new. The bundle takes effect at
the start of the next bin pass, so that a block never works with two configurations. The handshake completes
with the bundle 91 to 114 ns after the request at 132 MHz (12 to 15 sym_clk cycles), well before the bin pass, so a block runs on the
snapshot taken at its own start. Until the first snapshot the sym side uses ENABLE = 0, FREEZE = 0 and zero step, leakage and delta, and the
first blocks update nothing in any case.

Resets
------

Each domain has its own reset and synchroniser, as the clocking chapter describes. A reset of one domain alone
does this:

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - In its domain
     - Seen by the others
   * - ``sym_rst_n``
     - u_dec, u_tf, u_bin, u_seq and u_ups stop and clear their state. After release the transmit history
       restarts at address 0, initialisation runs, a snapshot is taken and blocks start again as Block start
       gives. The coefficients start again from zero. A CLEAR that this snapshot carries is
       kept until the first block's bin pass performs it.
     - The rx side sees the sym side in reset and INIT_DONE low, and presents 0 with an underrun for every
       sample until the first blocks after initialisation have written u_usq. It keeps writing u_adcq. The APB
       registers keep their values, and STATUS.INIT_DONE reads 0.
   * - ``rx_rst_n``
     - u_ups_rx clears its sample counter, pointer and output. ``us_valid`` stays low and ``adc_valid`` is
       ignored. After release the counter starts from 0 and presents 0 with an underrun until it reaches ``L``.
     - u_seq sees a restart: the running block finishes, no block starts while the rx side is in reset, the
       first block starts at pointer 64 and the first P blocks present 0 and update nothing. STATUS.RESTART is
       set.
   * - ``pclk_rst_n``
     - u_apb returns every register to its reset value.
     - An open snapshot handshake finishes with its bundle, because its pclk side takes the sym reset, or with
       the reset values if the reset came less than one pclk cycle after the snapshot edge. The next
       snapshot (next block start) takes the reset values: ENABLE 0, so u_usq gets ``sat14(d)``, and the reset
       step, leakage and delta. The coefficients are kept.

No port accepts a transfer while the logic behind it is in reset:

* ``tx_sym`` and ``tx_valid`` are not taken while u_dec is in reset.
* ``adc_valid`` is not taken while rx_rst_sync_n is low. The first sample taken is the one whose ``adc_valid`` is
  high at the third rising edge of rx_clk after ``rx_rst_n`` rises (the fourth if the release meets the first
  edge).
* ``us_valid`` is low while the rx side is in reset.
* APB transfers during ``pclk_rst_n`` are as the registers chapter of the interface document says.

Every reset port must stay low for at least 80 ns, four pclk cycles. That covers the two-flop level
synchronisers through which the other domains see it (at most three cycles of their clock, and pclk is the
slowest), and the clearing of every pipeline in its own domain, which its asynchronous reset does at once. The
sym side needs no longer reset for the queues: the rx side also sees INIT_DONE low for the whole
initialisation, and an rx reset of any length moves the ADC pointer, which u_seq takes as a restart.

Interfaces of u_seq
-------------------

.. list-table:: Commands
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``tf_start``, ``tf_op``, ``tf_parity``
     - u_tf
     - one-cycle start; operation 1, 2 or 3 (T1 to T3) or 6 (T4 then T5); region XA or XB for T1
   * - ``bin_start``, ``bin_clear``
     - u_bin
     - one-cycle start of a bin pass or of the memory clear
   * - ``bin_part_new``, ``bin_part_old``, ``bin_slot``
     - u_bin
     - ``c(b) = b mod P``, ``c(b-1)`` and ``b mod 4``, stable through the pass
   * - ``ups_start``, ``ups_base``, ``ups_zero``, ``ups_enable``
     - u_ups
     - one-cycle start, index of the block's first sample, zero output, ENABLE
   * - ``usq_clear_start``
     - u_ups
     - one-cycle start of the u_usq clear

.. list-table:: Events to u_apb
   :header-rows: 1

   * - Signal
     - Kind
     - Meaning
   * - ``slip``
     - pulse
     - a block moved the transmit alignment by one sample
   * - ``restart``
     - pulse
     - the ADC pointer jumped or the rx side went into reset, after initialisation
   * - ``clear_done``
     - pulse
     - the bin pass of a CLEAR block has ended
   * - ``busy_cycles``, ``busy_valid``
     - value and pulse
     - cycles of the block that just ended, from the start of its load to the end of T4 and T5
   * - ``init_done``
     - level
     - initialisation has finished

Verification
------------

Two unit benches run in the simulator with the kit's cell and SRAM models. ``tests/unit/seq/run.sh`` and
``tests/unit/top/run.sh`` run them and print one line for each result.

* ``tests/unit/seq`` runs u_seq, u_ups and u_ups_rx with the three sample queues against cycle models of the
  transform engine and bin processor, for the tests ``smoke``, ``slip`` (rx_clk 0.5% fast), ``rx_reset``,
  ``sym_reset``, ``clear`` and ``glitch`` (the synchronised pointer jumps for one cycle). It checks the block
  period, that each pass runs once a block, the first-block flags of every block, the first and last sample of
  every transmit load against the decimator writes, the sample order within it, every cancelled sample against
  ``d - y'``, the slip count, the restart and clear counts and the write-to-read margin of u_usq.
* ``tests/unit/top`` runs the whole top level for ten blocks at P = 1, 2 and 3 with random symbols and ENABLE
  low. It checks a block every 1,280 cycles, every pass once a block, BUSY under 1,216 cycles, ``us_valid`` every
  16 rx_clk cycles, exactly ``L`` underruns and ``64 P`` zeros after reset, and every other output equal to the
  ADC sample ``L`` periods earlier.

Each script also runs faulty copies of a unit and passes only if the bench fails on them: a missing tag check
(stale words after the glitch), gradients applied one block early after a start, a load one sample late, an
unreported pointer jump, and a latency of ``L + 1`` at the top level.

All runs pass. The unit bench applies its resets for 3 cycles, not at their minimum length, and not in every
cycle of a transfer; the top-level testbench covers those cases.
