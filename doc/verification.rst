Verification
============

The top-level testbench ``tb/dragonera_ec_tb.sv`` checks dragonera_ec at its ports and registers only.
It was written from the specification, the interface document and the model's cases, not from the RTL,
and it never looks inside the design. The unit benches under ``tests/unit/`` belong to the unit owners
and are not described here.

We run it in two simulators: Verilator (``--binary --timing``), which is what sign-off uses, and the
four-state simulator, where an unknown on ``us_data``, ``us_valid`` or ``apb_prdata`` after reset is
caught as well. The bench writes no files, uses no DPI and does not override ``NUM_PARTITIONS``, so every
run tests the design's default of two partitions.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/dragonera_ec_tb.sv``
     - clocks, resets, drivers, the APB master, the port monitors and one task per run
   * - ``tb/ec_tb_pkg.sv``
     - register map, reset lengths, sample formats and the stimulus generators

Every clock runs at its functional period in every run: sym_clk at the period that sign-off passes in
``+period_ns`` (8.333 ns), rx_clk at exactly 1.25 times that (10.416 ns) unless a drift is asked for,
pclk at 20 ns and scan_clk at 40 ns. Keeping 16 rx_clk cycles equal to 20 sym_clk cycles holds the block
starts at one phase against the decimator over a long run, which a model case needs. test_mode and
scan_en stay low in every run but ``scan``, which drives scan_clk itself while the design is in test mode.

Inputs change 1 ns after the clock edge that launches them. The transmit driver puts four symbols on
``tx_sym`` every sym_clk cycle. The ADC driver gives one ``adc_valid`` pulse every 16 rx_clk cycles and
keeps every sample it sent, indexed from the start of the run.

The bench places blocks by the interface's rule (Blocks in the sample stream) and never by a design signal
or a judged word. After every rx reset its origin is the first sample that it drives on the second rx_clk
edge after the release or later, and every sample driven fewer than 12 rx_clk cycles after the last one
counted is an overrun that moves the origin on by one. The block phase is the origin modulo 64, and the
rx_clk edge that takes a block's last sample is the bench's block end. A block that a run classes as
changed must not have an exact first or last word, which would mean that the bench's blocks straddle the
design's.

How cancelled samples are judged
--------------------------------

The monitor ties each ``us_valid`` pulse to the last ADC sample that the design took before it. The
specification says that the word presented at the arrival of sample ``n`` is the cancelled sample
``n - L``, so a constant latency shows as a constant difference of indices, whatever the phase of
rx_clk. Outside a reset window the monitor demands exactly one pulse per ADC sample, four rx_clk cycles
after the cycle of its ``adc_valid``, and none while rx_rst_n is low, when ``us_data`` must also be 0.
``us_data``, ``us_valid``, ``apb_prdata`` and ``apb_pslverr`` must change only just after a rising edge of
their clock, which catches a tree clock of the wrong polarity.

Two expectations are used:

- Pass-through. With the coefficients at zero the replica is exactly zero and ``us_data`` is the ADC
  sample sign-extended to 14 bits. We get this in two ways: CTRL.ENABLE low, which sends the ADC sample to
  the output whatever the coefficients, or ENABLE high with a STEP of 0 from power-up. ADC samples then
  come from a 12-bit maximal-length sequence, which is never 0 and does not repeat within 4,095 samples.
  A word from another sample, a stale queue entry or an uncleared SRAM word can therefore never pass for
  the expected one, and the only other word accepted is 0, inside the window that the specification
  allows after a reset.
- Model case. The bench drives the symbols and ADC samples of a case from ``tests/cases`` and compares
  every word with the model's output queue. The latency is taken as the one index difference at which
  the port stream matches the model, and it must equal the LATENCY register. Before the case's first
  word reaches the port the design must present 0.

Any disagreement is printed with the sample and block number, the run goes on to the end, and the last
line is ``BENCH FAIL``. A run that ends without a failure prints ``BENCH PASS``, after a line with the
number of pulses, exact words and zero words it checked. A watchdog ends every run after
``+watchdog_us`` (2 ms of simulated time by default).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - model case ``workload``: sustained random PAM16 traffic with echo, all clocks at their periods
     - every cancelled sample against the model, from the first block after power-up; LATENCY equals
       the port latency; no sticky flag in steady traffic; prints ``FIGURE block_cycles`` (BUSY_MAX)
       and ``FIGURE latency_samples``
     - block schedule and throughput, latency rule, review findings 8 and 9
   * - ``converge``
     - model case ``converge`` at two partitions, then FREEZE and a CLEAR of the adapted coefficients
     - every word against the model, and the residual echo power over the case's last window against
       the case's time-domain NLMS figure; eight coefficients nonzero under FREEZE, zero from the end of
       the clearing block's bin pass to the end of that block, and still zero a block later
     - review findings 1 and 54
   * - ``nyquist``
     - model case ``nyquist`` from a random start state: a transmit spectrum that falls from DC to Nyquist
     - every word against the model
     - review findings 10 and 11
   * - ``config``
     - model case ``config`` from a random start state of every register and memory: leakage from the
       first block, then LEAK, STEP, DELTA, FREEZE, ENABLE and CLEAR written between two snapshots at the
       blocks that the case gives, with every bit of the three values both set and clear in some block, each
       DELTA change written to end 3 to 23 ns after the latest snapshot edge of the block before; the case
       ends frozen
     - every word against the model; CTRL.CLEAR reads 1 after its write and 0 a block later; all 128
       coefficients read back and compared with the model's final u_coef
     - leakage, the snapshot rule, CLEAR, FREEZE and ENABLE at block boundaries, COEF_RE and COEF_IM
   * - ``drift`` (``+rx_ppm=10000`` and ``-10000``)
     - pass-through traffic with rx_clk 1% fast, then 1% slow, against sym_clk
     - exact words at one latency, SLIP_COUNT against the drift, STATUS.SLIP set, no underrun, overrun
       or restart; BUSY_MAX read once a block for eight blocks, then over two windows of eight blocks,
       where each window must give the longest single block, then back to back for eight blocks, where
       every block's report must show in exactly one read
     - slip rule, review finding 4 (the u_txh wrapper's assertion runs here)
   * - ``reset_sym``
     - power-up from a random state with sym_rst_n released 210 to 390 ns after rx_rst_n and pclk_rst_n,
       then sym_rst_n alone at 80 ns, 72 times: stepped by one sym_clk cycle over the 40 cycles after the
       design takes the last sample of a block (pointer crossing, block start, snapshot handshake), then by
       one sym_clk cycle over 32 cycles after a COEF_SEL write (readback handshake), the last rounds about
       600 cycles after a block end; then CTRL written with ENABLE and CLEAR 100 ns before a 1 us sym reset,
       during one, 40 ns after one, and taken by a block start's snapshot with the reset 0.85 us into that
       block
     - only exact words or 0 reach ``us_data``; CTRL and STEP keep their values; COEF_SEL, COEF_STATUS,
       COEF_RE and COEF_IM read 0 after each reset; the datapath keeps the programmed STEP of 0 and not
       the reset value (coefficients read back zero, words stay exact); INIT_DONE rises 272 sym_clk cycles
       after release; UNDERRUN_COUNT moves; no slip, overrun or restart; after power-up and every full round
       the first block after initialisation is the one that the schedule chapter (Block start) gives, so
       exactly the first P blocks give 0 (a block end that the design sees within a sample period of the end
       of initialisation fails the run as a misplaced reset, and no run has one); CTRL.CLEAR reads 1 until
       the bin pass of the first block after initialisation can have ended and 0x1 at the next block end
     - review findings 6, 7 and 8; schedule chapter, Block start; interface, Resets (``sym_rst_n``)
   * - ``reset_rx``
     - power-up from a random state, then rx_rst_n alone at 80 ns, 18 times, with an ADC sample on the
       port in the first rx_clk cycle after release: at sample 1,100 since the rx side left reset (stale
       tags, below), after exactly 1,023 samples (the ADC pointer falls from 1,023 to 0, which is also its
       next value), twice 7 samples apart, and then stepped by one rx_clk cycle over the 16 cycles of the
       sample period after the last sample of a block
     - that sample is not answered; ``us_valid`` and ``us_data`` low in reset; the first answered sample
       is the next one; exactly L + 64 P zero words and L underruns (7 + L + 64 P and 7 + L after the double
       reset), then exact words; STATUS.RESTART and UNDERRUN set, SLIP and OVERRUN clear; coefficients
       stay zero
     - review findings 5 and 6
   * - ``reset_pclk``
     - power-up from a random state, then pclk_rst_n alone, 72 times, with ENABLE low as programmed and as
       reset: stepped by one sym_clk cycle over the 40 cycles after the design takes the last sample of a
       block (snapshot handshake), then by one sym_clk cycle over 32 cycles after a COEF_SEL write
       (readback handshake)
     - a transfer inside the reset and the one in the first pclk cycle after it get PSLVERR and have no
       effect; every register is back at its reset value; a readback in progress completes with
       COEF_STATUS 1 and COEF_SEL kept; the cancelled samples run on without a gap
     - interface document, Resets; review finding 7
   * - ``scan``
     - power-up from a random state and two blocks of traffic, then test mode as the test-control note
       enters it: 1,024 shift edges of ones, 129 patterns of shift, capture and shift with scan_en falling 2 to
       39 ns into cycle 0, and a reset of the rx side alone at pointer 127 (see Test mode below). Then all three
       resets together, straight after the test and seven more times mid-traffic, stepped by five sym_clk
       cycles from the block start
     - ``scan_out`` tied low; rx tree edges only on shift edges and on two capture pulses one period apart,
       the first at least 3T after scan_en falls and the second at most 6T; read data registered on the
       scan_clk pulse of cycle 3 alone; INIT_DONE first read 272 to 276 sym tree edges after sym_rst_n rises;
       STATUS.RESTART after the rx reset; after the resets no stale or random word reaches ``us_data``,
       words exact after the window, coefficients zero
     - test-control note, Capture sequence; review findings 2, 5, 6 and 8
   * - ``apb``
     - register sweep, with a silent transmitter so that no register value can move the coefficients
     - reset values, written values and masks, byte strobes, ignored address bits, PSLVERR and read data
       0 on every unmapped word address, read-only registers, write-one-to-clear flags with their
       counters, clear-on-read BUSY_MAX, COEF_SEL refused before INIT_DONE, during a readback and for
       partition 2, CLEAR written at samples 8 and 56 of a block, each at least a sample period from a
       snapshot window, reading 1 until 165 + 128P sym_clk cycles after the earliest start of the next block
       and 0 at the block end after that; an ADC sample 8 rx_clk cycles after the one before is not answered
       and gives STATUS.OVERRUN and an OVERRUN_COUNT of 1; eight times a sample taken with two more pulses
       1 and 2 rx_clk cycles after it, 10 samples apart so that the pclk phase moves, each giving
       STATUS.OVERRUN and an OVERRUN_COUNT of 1 or 2; a pulse exactly 12 rx_clk cycles after a regular
       sample is answered, and the regular one 4 cycles after it is refused as one overrun; pulses 11, 12 and
       13 cycles after a regular sample, repeated until their phase against pclk covers the pclk period in
       steps of 0.5 ns (60 tries at the fast grade, 96 at the standard one), each giving STATUS.OVERRUN and
       an OVERRUN_COUNT of 2
     - interface document, Registers, Configuration snapshot; the overrun rule
   * - ``collide``
     - register writes against block starts and coefficient updates, each block's words classed as
       exact or changed by the replica
     - a STEP written during block b - 1 first changes the output of block b + 1; ENABLE cleared acts from
       the next block; CTRL written within 60 ns of a block start acts from the next block at the latest;
       FREEZE holds the coefficients; a readback during the bin pass returns the value before or after the
       update; CLEAR with FREEZE leaves every coefficient at zero
     - interface document, Concurrent requests; the requirements' update delay of two blocks

The second review's case for ``reset_rx`` works as follows at L = 96. At sample 1,100 since the last rx
reset the output queue holds the words of samples 928 to 1,023, with tag 3, at addresses 160 to 255.
After the reset the counter starts from 0 and reads addresses 160 to 255 with tag 3 for its first L
samples, so the tags match and only the rule of L underruns after an rx reset keeps those words off
``us_data``. The run fails when the reset comes more than 40 samples before or 50 after sample 1,100. With
that rule removed from a copy of ``ec_ups_rx`` the run fails at the first sample after the L-sample
window opens (sample 1,102: a word of sample 929, 173 samples old).

The pointer-wrap round of ``reset_rx`` resets the rx side after exactly 1,023 samples, so the ADC pointer
steps from 1,023 to 0 as it would for the next sample. The step rule alone would take that as the start of
a block whose last sample was never written, so only the rx reset level seen in sym_clk makes it a
restart. With that level tied off in a copy of the top level the run fails with 96 zero words instead of
224 and no STATUS.RESTART.

Test mode
---------

The bench does not look inside the design, and sign-off's design check refuses a testbench that does,
through a hierarchical name or a ``bind`` alike (we tried a ``bind`` on the tree OR cell, and the check
failed). The ``scan`` run therefore counts tree edges through registers that keep their function while
shifting. This holds at RTL and in the synthesized netlist, where the chains are not stitched yet and
``scan_out`` is tied low.

- rx tree. An ADC sample on the port for one tree edge raises ``us_valid`` on the fourth rx tree edge after
  it. The run puts the sample three and two shift edges before the capture in turn. With three,
  ``us_valid`` rises on the first capture pulse and falls on the second. With two, it rises on the second
  pulse and must fall on the next shift edge, so a third pulse would end it early. Every change of
  ``us_valid`` must fall on one of these edges, so a tree that also passes rx_clk while shifting fails at
  once.
- pclk tree. A read of ID is set up after the last shift edge and held through the capture. Read data is
  registered at the end of the setup phase, so ``apb_prdata`` must change exactly once, on the scan_clk
  pulse of cycle 3 (120 ns after the last shift edge).
- sym tree. The sym side is reset from its port when the patterns begin (test mode bypasses the reset
  synchronizers), and STATUS is read on every second shift edge. INIT_DONE must first read 1 between
  272 and 276 sym tree edges after the release, counting two edges for every capture. The window takes
  in the two-flop synchronizer into pclk and the setup edge of the read. It is first read at 273 edges,
  after 13 captures, so a controller that gives one or three pulses a capture is 13 edges off.

scan_en falls at a random time 2 to 39 ns into cycle 0, and over the 129 patterns its fall must reach
every eighth of cycle 0 and of the sym_clk and rx_clk periods. With the fall held to 2 to 6 ns the run
failed on six eighths of cycle 0. The run sweeps a wider window than the test-control note allows (20 to
35 ns, while scan_clk is low), since an early fall is the harder case for the capture pulses and a
zero-delay simulation sees no hold time.

The patterns give the rx side one sample each, 18 to 24 rx tree edges apart, so none is refused as an
overrun. After 127 samples rx_rst_n is pulsed for 10 ns while scan_clk is low. No tree edge sees that
pulse, so the sym side never sees the rx reset as a level and must find the restart from the pointer
alone, which falls from 127 to 0. That is one bit away from the expected next value of 128.
STATUS.RESTART must read 1 in the last read of that pattern, 16 shift edges after the pulse.

When the first 1,024 shift edges bring the ones from ``scan_in`` out on every ``scan_out``, the chains
are stitched, which is the case in the layout's netlist. Shifting then moves chain data through the
registers, so the run prints that it judges no tree edge at the ports and goes on to the resets. The
controllers and chains of that netlist are simulated by the controller and scan shift scripts below. A
``scan_out`` that is neither tied low nor eight chains fails the run. The SRAM enables under ``scan_en``
are not checked, because no port shows them (see Mutants and coverage).

Sign-off's gate-level check (``--only gatesim``, run on its own for this) passes ``scan`` from all four
starts on both netlists. The synthesized netlist goes through every check above with the same figures as
the RTL (INIT_DONE at 273 edges, 26 of them in 13 captures), and the layout's netlist takes the chain
path.

Reset windows
-------------

Every reset is held for 80 ns, the specification's minimum for each reset port, and released just after
an edge of its own clock. After a reset the design may present 0 for a limited number of samples. The
bench allows ``L + (P + 4) x 64`` samples after a sym reset or power-up (initialisation, the next block
start and the first P blocks), with L at its limit of 128. After an rx reset it expects exactly
``L + 64 P`` zero words (L samples of underrun, then the first P blocks after the restart), with L as
measured, plus the samples answered before a second reset. An underrun still crossing into pclk is lost in
an rx reset, as the interface document allows, so the second reset comes 12 rx_clk cycles after the last
sample taken. Pulses may be missing for four samples after an rx reset, because the rx side takes its first
sample at the third rising edge after release. Every word after the window must be exact.

Model cases
-----------

The cases, their file format and the numbers that tie the model to the design's timing are described in
``tests/cases/README.rst``. The bench releases the three resets together, waits three pclk cycles for the
APB logic, writes the case's configuration, and then drives symbol word ``t`` of the model's generator
after sym_clk edge ``symbol_start + t`` and ADC sample 0 after rx_clk edge ``adc_start``, both counted
from the resets' release, with tx_valid low and no ADC sample before. rx_clk runs at exactly 4/5 of
sym_clk, so the transmit offset stays fixed over a case.

A register change for block ``b`` is written while the bench drives sample ``64 b + 32`` of the case and the
next one or two. The design takes the snapshot of block ``b - 1`` when it has seen sample ``64 b - 1`` and
that of block ``b`` at sample ``64 b + 63``, so the write is 31 samples (about 5 us) from either. The run
fails if a change would be written later than four samples before the snapshot. Each register is
written once, STEP, LEAK and DELTA first and CTRL last, and CTRL is read back.

Sign-off runs
-------------

``design.json`` lists the twelve runs under its ``bench`` key, the most that sign-off accepts, so ``scan``
took the place of the former ``reset_all`` run and keeps its eight rounds of resets. Together they simulate
about 9.4 ms and take 6.9 seconds in Verilator after a 45-second build (the sum of the runs' wall times in
the sign-off logs), inside the 40 seconds that gate-level simulation and mutants need. ``scan`` simulates
1 ms and takes 0.8 seconds.
``reset_rx`` simulates about 2 ms and sets ``+watchdog_us=4000``.

Results
-------

On the integrated top at ``NUM_PARTITIONS`` = 2 the runs give:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``workload``
     - every word equal to the model; BUSY_MAX 1,026 cycles, latency 96 samples, equal to LATENCY
   * - ``converge``
     - every word equal to the model; residual echo power 1.46 dB against the reference bound of the case
   * - ``nyquist``
     - every word equal to the model, from a random start state
   * - ``config``
     - every word (2,656) and every coefficient (128) equal to the model, from a random start state
   * - ``drift``
     - 13 slips for 12 samples of drift in each direction; every block takes 1,026 cycles at every
       decimator phase, so BUSY_MAX never sees two blocks one cycle apart
   * - ``reset_rx``
     - exactly L + 64 P zero words and L underruns after every reset, 7 + L after the double reset
   * - ``scan``
     - 129 patterns without a fault, INIT_DONE first read after 273 sym tree edges, STATUS.RESTART after
       the rx reset at pointer 127
   * - the other runs
     - pass

The cases in ``tests/cases`` are written for a transmit offset of 1, the value the design shows when the
ADC samples start at ``adc_start`` as the cases' README says. An earlier set written for an offset of 3
failed from block 3 on, which shows that the model runs do see a misaligned transmit block.

We checked that the new runs fail on faulty copies of the RTL, built outside the repository with one
file changed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that fails
   * - no underruns for the first L samples after an rx reset
     - ``reset_rx``, stale-tag round: words of sample 929 and on reach ``us_data``
   * - rx reset level not seen in sym_clk
     - ``reset_rx``, pointer-wrap round: 96 zero words instead of 224, no STATUS.RESTART
   * - overrun never flagged
     - ``apb``: STATUS.OVERRUN and OVERRUN_COUNT stay 0
   * - bit 6 of the event counters inverted in the increment
     - ``reset_rx``, double reset: UNDERRUN_COUNT 39 instead of 103
   * - a BUSY_MAX read that meets a block's report drops the report
     - ``drift``: none of eight reports shows in the reads back to back
   * - the model's LEAK of block 20 one LSB lower (a wrong expectation)
     - ``config``: 3 coefficients differ, while every word still matches
   * - u_occ_sym's capture window left open after its first pulse
     - ``scan``: INIT_DONE first read after 182 sym tree edges
   * - u_occ_rx's capture window open while shifting (two faults of its logic)
     - ``scan``: rx tree edges between shift edges and before 3T
   * - the start pointer's jump missed where the pointer differs from the next value in bit 7
     - ``scan``: no STATUS.RESTART after the rx reset at pointer 127
   * - u_pclk_tm's functional gate left open in test mode
     - ``scan``: read data registered 27 ns after the last shift edge, on a pclk edge

All twelve runs also pass in the four-state simulator, where registers and memories start unknown
instead of random (``+verilator+rand+reset+2`` is left out there). Together they take about a minute.
``scan`` was run there on its own after it replaced ``reset_all``, with the same result.

Mutants and coverage
--------------------

The figures are the mutants check of the default draw and of seeds 2 and 3, each run with the bench and
coverage::

    signoff run signoff/dragonera_ec.toml --only bench,mutants,coverage -j 4
    signoff run signoff/dragonera_ec.toml --only bench,mutants,coverage -j 4 --seed 2
    signoff run signoff/dragonera_ec.toml --only bench,mutants,coverage -j 4 --seed 3

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent and replaced
     - Wall time
   * - default
     - 27 of 30
     - 18 of 20
     - 1 and 2
     - 204 s
   * - ``--seed 2``
     - 26 of 30
     - 19 of 20
     - 0 and 3
     - 261 s
   * - ``--seed 3``
     - 28 of 30
     - 16 of 20
     - 2 and 0
     - 245 s

Sign-off judges the default draw. All three draws now meet both bars. Before the ``scan`` run, and before
the pclk reset synchronizers of the sym and rx domains moved the draw, the same three commands gave 26 and
15, 25 and 19, and 24 and 16. The ``scan`` run catches the mutants of the two capture windows and of the
start pointer's jump that the functional runs could not reach.

Coverage passes with 98.6% of lines (1,721 of 1,745) and 97.0% of branches (700 of 722), the same in all
three runs, and the check takes 52 to 72 seconds beside the bench. The points not reached are the
decimator's saturation, the case items of unused transform operations and the twiddle entries of odd
index above 32, which no pass reads.

The survivors fall in the groups below. No test at the ports can tell any of them from the design, so
they stay listed rather than answered:

- The memory enables under ``scan_en`` (u_xdl, and u_adcq on either port, in these draws). At RTL and in
  the synthesized netlist the datapath keeps running while shifting, so an enable that ignores
  ``scan_en`` only changes memory words. Every test ends with the resets, and initialisation clears
  every region that a block reads before writing it, so no such word reaches an output. Only the macro's
  enable pin shows the fault, and sign-off does not let the bench look at it.
- The pclk-side release of the rx reset (mutants at the select of u_rx_reset_pclk's bypass). Taking the
  port reset in place of its release on pclk, or the reverse in test mode, moves the release of the pclk
  event flops by at most two pclk edges. The first rx event comes at least seven rx_clk edges after the
  rx side leaves reset, so zero-delay simulation cannot see the difference. The release on pclk is there
  for timing.
- Registers of u_bin loaded at the start of the bin pass (LEAK, the constraint skip flag, the clear flag)
  and loaded in every cycle instead. Their sources in u_seq change only on the edge that raises
  ``bin_start`` or at the block's load, and u_bin is always idle when ``bin_start`` comes, so both
  versions hold the same value throughout every bin pass.
- BUSY_MAX's comparison with its low bit inverted. It differs only when a block takes one cycle more than
  an even BUSY_MAX. Every block takes 1,026 cycles, because the load needs 33 cycles whether the decimator
  writes u_txh once or twice during it, so BUSY_MAX only ever holds 0 or 1,026.
- Extra bank reads of the transform engine at address 0 of a bank that the pass does not read in that
  cycle. No output takes that bank's data in the next cycle.
- Initialisation details that change no output: the u_usq clear starting a few cycles early, the
  initialisation request cleared one cycle late or left out of the initialising flag in the first cycle
  after reset, when no block can start, and the bank clear writing the 32 words of a region in another
  order.
- A u_xdl address bit that only matters at three partitions.
- A snapshot taken at the request instead of at the acknowledge. This moves the snapshot by about two
  pclk cycles, inside the four cycles in which the interface document leaves open which block a write
  reaches.

Own sign-off scripts
--------------------

These scripts measure what the sign-off command does not. They read the final layout as the flow leaves it
under ``build/flow`` (``final.def``, ``final.v`` and the extracted ``views/dragonera_ec.spef``), so
``make final`` must have run first. ``make own-checks`` runs all of them, those whose figures depend on the period
once for each grade (release 3.0, below), and fails if any fails. Each has a target of its own in
``scripts/checks.mk`` and writes its figures under ``build/checks``. A missing file, a tool that does not
start, or a result line that is not found fails the check. ``make own-checks-bad`` runs each check on a bad
input and passes only when every one of them fails, each on the fault that its input carries.

Clock trees
~~~~~~~~~~~

``check-clocks`` reads the routed DEF, the slow-corner libraries, the extracted parasitics and each mode's
constraints with propagated clocks. Every register clock pin and every SRAM clock pin is assigned to the
tree of the controller whose output it reaches back through buffers, inverters and clock gates. The late
arrival of the rising edge at each pin, with the constraints' 5% derate, is its insertion delay from the
clock port. For each tree and clock the largest arrival must be at most 2.7 ns and the spread at most
0.6 ns. The trees and clocks judged are sym, rx and pclk in func, scan_clk on all three trees in shift, and
sym_clk, rx_clk and scan_clk (pclk tree) in capture. A sink on no controller's tree, a sink reached by
another clock or by none, and a tree with no sink fail the check. The controllers' own flops sit ahead of
the switch and are counted in their port's clock domain, as a group of their own where the mode gives the
tree another clock. The figures go to ``build/checks/clocks.txt``.

On the placed DEF before the clock tree (``3_place.def``, estimated wires) the check failed with an
insertion delay of 72.3 ns and a skew of 11.5 ns on the sym tree.

Scan chains
~~~~~~~~~~~

``check-chains`` runs the floorplan check's chain walk (``scripts/check_chains.tcl``) on the routed DEF.
Each chain is followed from ``scan_in[i]`` through the scan data pins to ``scan_out[i]``. The check needs
eight chains, each with one clock root, no inversion and no excluded flop (controller flops and every
synchronizer's first stage), chains of one root within 5% of each other, and every scan flop on a chain.
The lengths go to ``build/checks/chains.txt`` for the shift simulation.

On the floorplan DEF, where the flops are swapped but not yet stitched, the check failed with eight
empty chains.

Scan shift
~~~~~~~~~~

``check-shift`` simulates the final netlist with the kit's cell and SRAM models and no cell delays, with
``test_mode`` and ``scan_en`` at 1, the resets inactive and the functional clocks running. After the
controllers settle, a different pseudo-random pattern goes into each chain on ``scan_clk`` for the
longest chain's length plus 128 cycles. Each scan output must equal its input exactly one chain length
(read from the DEF) earlier, and an unknown bit is a mismatch. The testbench is
``scripts/scan_shift_tb.sv``.

With the scan data pin of one flop tied low, chain 4 gave 64 mismatches and the check failed.

Clock controllers on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-controllers`` runs the controller test (``tests/unit/occ/run_netlist.sh``) on the final netlist.
It goes through shift, capture and shift again 600 times, with scan enable falling at every phase of
scan_clk against each functional clock. Every trigger must give two functional pulses at the sym_clk and
rx_clk switches and one at the pclk switch, none narrower than half a period.

With the second cycle of u_occ_sym's capture window cut from its logic in the netlist, every trigger
gave one pulse and the check failed.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check-reset`` runs the RTL in the four-state simulator from power-up, with memories and registers
unknown. The three resets are released in turn, the filter is enabled, transmit symbols and ADC samples
are random, and every register and an unmapped address are read in a loop. From eight cycles of its
clock after its domain leaves reset, no bit of ``us_valid``, ``us_data``, ``apb_pready``, ``apb_pslverr``,
``apb_prdata`` or ``scan_out`` may be unknown. The run lasts 1,200 ADC samples (about 19 blocks) and must
see at least 1,000 cancelled samples. The testbench is ``scripts/reset_x_tb.sv``.

With the tag check removed from the rx side, so that it presents queue words that were never written,
``us_data`` was unknown for 112 samples and the check failed.

Scan enable
~~~~~~~~~~~

``check-scan-en`` times the scan_en network alone on the final layout, with extracted wires, because every
mode holds scan_en constant by case analysis. For setup, at the slow corner, one ideal clock stands for the
capture edge at every sink, and scan_en switches one budget before it, so the setup slack at each pin that
scan_en reaches (about 6,500 scan-enable pins, the controllers' scan gates and the SRAM enables) is the
budget left over. The budgets are those of the test sequence in the test-control note: 5.0 ns in shift and
25.0 ns in capture. Every scan-enable pin must be among the timed endpoints. For hold, at the slow and fast
corners in sessions of their own, scan_en's earliest fall (20 ns after the last shift edge, when scan_clk
falls) is timed at every pin clocked by scan_clk against that edge's latest arrival through the shift
trees, with the pin's hold time, and its earliest rise (140 ns) against the pclk capture edge at 120 ns.
A fall at 0 ns or a rise at 120 ns fails it (``make own-checks-bad``).

On the placement before scan_en gets its tree (``2_gpl.def``, estimated wires) the check failed with
96.8 ns. It also failed on the layout of run 08, where repair had sized the tree down, with 10.9 ns.

Utilization
~~~~~~~~~~~

``check-utilization`` runs the floorplan check (``scripts/check_floorplan.tcl``) on the placed DEF and
judges its utilisation line: cells without fill, and macros, over the core less the part of the keep-out
inside it. It passes within one point of the specification's 53%, which holds at RTL freeze, before the
clock tree and repair. The final layout's figure is printed beside it and not judged.

With the final DEF of run 10 in place of the placed one, the check failed at 54.3%.

Results on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run 11, the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - clock trees
     - worst insertion 2.137 ns (sym tree, scan_clk in shift), worst skew 0.535 ns (sym tree)
     - pass
   * - scan chains
     - sym 988 or 989 flops in six chains, rx 81, pclk 276
     - pass
   * - scan shift
     - 8 chains, no mismatch
     - pass
   * - clock controllers
     - 600 triggers at each switch, no error
     - pass
   * - unknown outputs
     - no unknown bit after reset
     - pass
   * - scan enable
     - 2.440 ns with setup against 5.0 ns (u_usq.u_macro/A_MEN)
     - pass
   * - utilization
     - 53.1% placed (54.6% final, not judged)
     - pass

Release 1.1: interrupt output
-----------------------------

Release 1.1 adds the output ``apb_irq`` and the register IRQ_EN at 0x03C (interface document, Interrupt).
In release 1.1's commit its bench is the patch ``eco/bench.patch``, which make applies with the RTL and
constraint patches to a copy under the build folder. Release 2.0 merged the patches into ``rtl/``, ``tb/``,
``constraints/`` and ``scripts/``, and the merged bench is the locked copy of release 1.1's. The model keeps no register map and no ID value, so it needs no patch.

The patch connects ``apb_irq`` in the testbench, the four-state reset bench and the scan shift bench. In the
register table of ``tb/ec_tb_pkg.sv`` IRQ_EN is a read-write register with reset value 0 and bits 3:0
writable, ID reads version 0x02, and the unmapped range starts at 0x040.

Interrupt monitor
~~~~~~~~~~~~~~~~~

A monitor in the testbench judges ``apb_irq`` in every run. It keeps the IRQ_EN value that the design has
accepted, which is the data of a write to 0x03C with ``apb_pstrb[0]`` set and no PSLVERR, and 0 after a pclk
reset. The read data of a transfer is registered on the edge that ends its setup phase, from the flags as
they stood before that edge, and ``apb_irq`` is registered from the same flags on the same edge. The
monitor therefore checks exactly to the cycle, without knowing when an event arrives. Outside test mode it
checks 1 ns after every pclk edge that:

- after the setup edge of a STATUS read, ``apb_irq`` equals the OR of the read's bits 3:0 AND IRQ_EN,
- ``apb_irq`` falls only on the edge after a write to STATUS or IRQ_EN has ended,
- a read of IRQ_EN returns the value that the monitor keeps,
- ``apb_irq`` is never unknown once the pclk reset has ended, and is low 0.1 ns after ``pclk_rst_n`` falls
  and at every pclk edge of the reset from the second on.

``apb_irq`` must also change only just after a rising edge of pclk, as ``apb_prdata`` and ``apb_pslverr``
must. Every run prints the number of STATUS reads at which it judged ``apb_irq``.

New checks
~~~~~~~~~~

Twelve runs are the most that sign-off accepts, so the interrupt checks are added to the runs that already
exist, and most of them to ``apb``. The flags are raised from the ports. A pause of three sample periods in
the ADC samples gives a slip, a sym reset alone gives underruns, an early ADC sample gives an overrun, and an
rx reset alone gives a restart with 96 underruns.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
   * - ``apb``
     - each flag raised with its own enable clear and the others set (SLIP and OVERRUN alone for RESTART,
       whose rx reset also raises UNDERRUN), then its enable written while the flag is set, then the W1C of
       that flag; each flag raised again with its enable set alone, then its enable cleared
     - ``apb_irq`` stays low while the flag is disabled; after each write to IRQ_EN or STATUS it keeps its
       level at the end of the access phase and takes the new one on the next pclk edge; it is high at the
       first STATUS read that shows an enabled flag
   * - ``apb``
     - W1C of UNDERRUN during the underruns after an rx reset, 24 times, stepped by one pclk cycle from an ADC
       sample over 12 cycles, twice, each followed at once by a read of UNDERRUN_COUNT
     - the count read is 0 or 1, and ``apb_irq`` one cycle after the W1C equals it; at least one W1C meets an
       underrun in its own cycle and leaves ``apb_irq`` high (2 of 24 in the run)
   * - ``apb``
     - RESTART set and enabled, then sym_rst_n alone, rx_rst_n alone and pclk_rst_n alone, each at 80 ns with
       a transfer set up in the first pclk cycle after the reset ends
     - through the sym and rx resets ``apb_irq`` stays high, the STATUS read after each is served and shows
       RESTART, and IRQ_EN keeps its value; in the pclk reset ``apb_irq`` is low after 1 ns, the write to
       IRQ_EN after it gets PSLVERR, and IRQ_EN and the flags read 0
   * - ``apb``
     - register sweep, byte strobes and unmapped addresses
     - IRQ_EN resets to 0, holds bits 3:0 and reads 0 in bits 31:4; a write without ``apb_pstrb[0]``
       changes nothing and one with it alone takes effect; ID reads 0x4543_0202; 0x03C is served and every
       word from 0x040 to 0xFFC gets PSLVERR with read data 0
   * - ``reset_sym``, ``reset_rx``
     - IRQ_EN written with 0xF after power-up
     - the monitor over 72 sym resets and 18 rx resets with flags set and cleared; IRQ_EN still 0xF after
       every sym reset
   * - ``reset_pclk``
     - IRQ_EN written with 0xF before each of the 72 resets; in the first round UNDERRUN is still set from
       power-up, so ``apb_irq`` is high when the reset comes
     - IRQ_EN reads 0 after every reset
   * - ``scan``
     - without chains (RTL and synthesized netlist), IRQ_EN written on the pclk tree after the pattern that
       sets STATUS.RESTART; with chains (layout netlist), the 1,024 shift edges of ones load every flag, IRQ_EN
       and the interrupt register. Then the exit sequence of the test-control note: scan_en and then
       test_mode low, and a pclk reset of 80 ns
     - ``apb_irq`` high at the end of the last load and low in each of the 8 pclk cycles after the exit reset

The ``apb`` run now simulates 760 us instead of 204 us. The watchdog of 2 ms is unchanged.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

All twelve runs pass on the patched RTL in Verilator and in the four-state simulator, where each takes 1.1
to 2.3 seconds, and the release 1.0 bench still passes on the release 1.0 RTL. In the sign-off bench check of
release 1.1 the runs took 11.6 seconds together (the sum of their wall times), against 11.4 seconds for
release 1.0 on the same shared machine, and ``apb`` took 1.2 seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - STATUS reads at which ``apb_irq`` was judged
   * - ``apb``
     - 385
   * - ``reset_sym``
     - 2,368
   * - ``scan``
     - 308
   * - ``reset_pclk``
     - 74
   * - ``reset_rx``
     - 52
   * - ``workload``, ``drift``, ``collide``
     - 34 or 35 each
   * - ``converge``, ``nyquist``, ``config``
     - none, because they read no STATUS

Sign-off's gate-level check (``--only gatesim``) passes all twelve runs from all four starts on the
synthesized netlist of the patched RTL. On the netlist of the first ECO layout, eight runs pass, ``scan``
among them with the chain path: ``apb_irq`` is high after the ones are loaded and low after the exit reset.
``apb``, ``reset_sym``, ``reset_rx`` and ``reset_pclk`` fail from every start, on the first access to IRQ_EN::

    ERROR at 1093.3 ns: PSLVERR on a read of 03c
    ERROR at 225353.3 ns: apb_irq 1 after the read of STATUS 00000101 with IRQ_EN 0

That netlist answered every transfer to 0x03C with PSLVERR and still took the writes. In the synthesized
netlist of release 1.0 the PSLVERR register holds its complement, and the ECO's new decode drove its data
input with the polarity of the RTL. The ECO stage now builds the decode for the polarity that it finds, and in
run 12 the gate-level check passed all twelve runs from all four starts on both netlists, the synthesized one
and the ECO layout's. The bench was not changed for it.

We checked that the interrupt checks fail on faulty copies of the patched ``ec_apb``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail, first message
   * - interrupt register without its reset
     - ``apb``: apb_irq did not fall at once in a pclk reset
   * - ``apb_irq`` taken from the flags and enables without the register
     - ``apb``: apb_irq fell on a pclk edge that followed no write to STATUS or IRQ_EN
   * - interrupt register cleared in the cycle of a W1C
     - ``apb``: W1C of SLIP, the last enabled flag, at the end of the write: apb_irq 0, expected 1
   * - interrupt register fed from the flags' inputs, one cycle early
     - ``apb``: apb_irq 1 after the read of STATUS 00000100 with IRQ_EN 1
   * - RESTART left out of the interrupt
     - ``apb`` and ``scan``
   * - IRQ_EN written without ``apb_pstrb[0]``
     - ``apb``: IRQ_EN after a write without byte 0
   * - IRQ_EN without its reset
     - ``apb``, ``reset_pclk`` and ``scan``, and the four-state reset check (below)
   * - IRQ_EN cleared by the sym reset
     - ``apb`` and ``reset_sym``
   * - interrupt register cleared by the rx reset
     - ``apb`` and ``reset_rx``

Own checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make irq-own-checks`` runs the release's own checks on the ECO layout with the patched benches. Two of them
change:

- Unknown outputs after reset. ``apb_irq`` is one of the control outputs, and the register loop reads up to
  0x040, so that it still reads an unmapped address. The bench never writes IRQ_EN, which therefore stays
  at its reset value. On the patched RTL the check passes with 1,199 cancelled samples and no unknown bit.
- Scan shift. After the chain test the bench shifts ones into every chain for the longest chain's length,
  which sets the four flags, IRQ_EN and the interrupt register, and ``apb_irq`` must then be high. It
  lowers ``scan_en`` and then ``test_mode`` with ``scan_clk`` low, waits three scan_clk cycles, pulses
  ``pclk_rst_n`` low for two pclk cycles and requires ``apb_irq`` low in each of the 16 pclk cycles after.
  On the netlist of the first ECO layout the chains hold 988 or 989 flops (six sym chains), 81 (rx) and
  281 (pclk), with no mismatch, and ``apb_irq`` is high after the load and low after the exit reset.

``make irq-reset-netlist`` runs the same reset bench on the ECO layout's netlist, with the kit's cell models,
because the ECO stage and not synthesis wrote the interrupt logic there. On a netlist the bench leaves
``scan_out`` unjudged (``NETLIST`` defined), since the last register of a chain need not have a reset.

Each has a bad input, whose target passes only when the check fails on ``apb_irq``:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Result
   * - ``irq-reset-bad``
     - the patched ``ec_apb`` with the reset of IRQ_EN removed
     - ``apb_irq is unknown`` from 1,733 ns, when the first flag is set, 10,570 unknown outputs in all
   * - ``irq-reset-netlist-bad``
     - the ECO layout's netlist with the RESET_B pins of the four IRQ_EN registers tied high
     - ``apb_irq is unknown`` from 1,713 ns
   * - ``irq-shift-bad``
     - the scan shift bench without the exit reset, on the ECO layout's netlist
     - ``apb_irq: 1 after ones were loaded, not low in 16 of 16 pclk cycles after the exit reset``

The interrupt register alone without its reset passes the four-state check, because it is loaded from
known flags and enables on the first pclk edge after the reset, before the outputs are judged. The ``apb``
run catches that fault, as the table above shows.

Mutants and coverage of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release 1.1 configuration, with the bench as patched::

    signoff run signoff/dragonera_ec_irq.toml --only bench,mutants,coverage -j 4
    signoff run signoff/dragonera_ec_irq.toml --only mutants -j 4 --seed 2
    signoff run signoff/dragonera_ec_irq.toml --only mutants -j 4 --seed 3

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Proved equivalent and replaced
     - Wall time
   * - default
     - 27 of 30
     - 18 of 20
     - 1 and 2
     - 276 s
   * - ``--seed 2``
     - 26 of 30
     - 19 of 20
     - 0 and 3
     - 278 s
   * - ``--seed 3``
     - 28 of 30
     - 17 of 20
     - 2 and 1
     - 272 s

No mutant of the three draws falls in the interrupt logic, so the faults above stand in for them. Every
survivor belongs to a group listed for release 1.0 under Mutants and coverage: BUSY_MAX's comparison, the
memory enables under ``scan_en``, the select of u_rx_reset_pclk's bypass, the u_bin registers loaded at
the start of the bin pass, the extra bank read of the transform engine, initialisation details, the u_xdl
address bit that only matters at three partitions, and the snapshot taken at the request.

Coverage passes with 98.6% of lines (1,730 of 1,754) and 97.0% of branches (705 of 727). Every line and
branch of the interrupt logic is reached, and the points not reached are those of release 1.0.

Not run
~~~~~~~

- The unit bench of u_apb under ``tests/unit/apb`` is not in the patched copy, and it still expects
  PSLVERR at 0x03C as in release 1.0.
- The figures of this section, bar the gate-level result, come from runs of the release 1.1 configuration
  made while the bench was written. Run 12 repeated the bench, mutant and coverage checks with the same
  results (27 of 30 and 18 of 20 mutants, 98.6% of lines and 97.0% of branches).

Release 2.0: clock gating
-------------------------

Release 2.0 is a new implementation from RTL whose ports must behave as release 1.1's in every cycle. The
frozen bench of release 1.1 (``tb/``, the locked copy) runs unchanged: it passes all twelve runs on the RTL,
on the synthesized netlist and on the final netlist, with latency 96 and BUSY_MAX 1,026, which are exact goals
of the sign-off configuration. The bench searches the latency over a window and bounds BUSY_MAX only by 1,280,
so it cannot show alone that nothing moved by a cycle. Three additions close that gap.

Lockstep check
~~~~~~~~~~~~~~

``make check-lockstep`` takes release 1.1's RTL from its commit (9c2d46d, with its RTL patch), renames its
modules, and runs it beside the working tree's RTL on one stimulus in the two-state simulator. Every output
is compared 50 ps before each edge of every clock. The stimulus is random under a seed: symbols with gaps,
ADC samples with rx_clk up to 0.6% off sym_clk, APB traffic to every register, and each of these events once
in random order, each reset alone and all together, CLEAR, FREEZE on and off, late and early ADC samples (slip
and overrun), a long transmit gap, ENABLE off and on, coefficient readback with the bin pass idle and busy, a
register sweep, and test-mode entry, shift, capture and exit. CI runs seeds 1 to 8 (about 35 s).
``make check-lockstep-netlist``, one of the own checks of ``make signoff``, runs the final netlist against
release 1.1's RTL on seeds 1 to 3. The stitched chains leave other register contents after shift than the RTL
has, so the netlist run compares nothing from the rise of ``test_mode`` until the reset that follows the test
exit, and never ``scan_out``. ``make lockstep-bad`` fails the RTL check on a copy whose ``us_data`` stage loads
one cycle after its valid, through an extra flop, and the netlist check on a netlist with ``apb_irq`` tied low.
Both checks pass on release 2.0 (run 16).

Hold assertions
~~~~~~~~~~~~~~~

Each gated group has an assertion in the RTL that its registers hold while its enable is low, written against
the ungated clock and the named enable. A mutant that opens an enable gives release 1.1's behaviour at the
ports, so without the assertion only a proof could catch it. The lockstep check and the unit benches run the
assertions (``--assert``). Sign-off's bench builds without it, so its mutant check relies on its own proofs
there. Every unit bench has a bad input that forces one gate open and must trip the group's assertion: the
transform's operand stage, the decimator's comb stage, the bin processor's gradient swap and the sequencer's
busy count.

Gates on the netlist
~~~~~~~~~~~~~~~~~~~~

``make check-gates`` reads the final netlist. Every gate outside the controllers must have its test enable
on the scan_en network (through buffers and pairs of inverters, not inverted), no gate may lie behind another,
and the gates of each enable must hold at least four registers. On run 16 it found 121 gates in 99 enable
groups with 5,288 registers behind them. It fails on a netlist with one test enable tied low
(``make own-checks-bad``). The scan shift run goes through all eight chains of the gated netlist, and the
four-state reset run and the controllers' capture pulse run pass on it.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's draw caught 27 of 30 mutants over all modules and 18 of 20 in control logic (run 16), with one and
two more proved equivalent. Line coverage is 98.3% and branch coverage 96.1%. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test at the ports tells it from the design
   * - 8
     - bit 0 of BUSY_MAX inverted in ``busy_hold > busy_max``
     - every block busies the sym side for the same 1,026 cycles, so the comparison's bit 0 never decides
   * - 18
     - the reciprocal's saturation ``rounded > 65535`` stuck at 0
     - the bin power never falls low enough in any case for the reciprocal to saturate
   * - 21
     - ``~scan_en`` stuck at 1 in ``u_xdl``'s memory enable
     - in the RTL the functional logic keeps its values while scan_en is high, so a write that the mutant lets
       through stores what the block would store anyway
   * - 101
     - the datapath's busy term stuck at 0 in ``pass_end``
     - the datapath is always empty by the time ``pass_cycle`` passes the Nyquist write, so the term never
       decides
   * - 107
     - ``u_seq.u_load``'s half-word enable stuck at 1
     - the loads it adds take the SRAM's held output, which equals what the register already holds

Release 2.1: spare cells
------------------------

Release 2.1 adds 70 groups of spare cells and has release 2.0's function at every port. The bench is the
project's own again, no longer a locked copy, and gained no run, because nothing at the ports changed. It
passes all twelve runs on the RTL, the synthesized netlist and the final netlist. The lockstep check against
release 1.1's RTL passes on the RTL in CI (seeds 1 to 8) and on the final netlist in the own checks (seeds 1
to 3, run 19). The spare cells' outputs are open, so no compared output can depend on them.

Reciprocal saturation
~~~~~~~~~~~~~~~~~~~~~

Mutant 18 holds the reciprocal's clamp (``rounded > 19'd65535`` in ``ec_bin_recip``) at 0. No denominator
reaches that clamp, so no bench can catch the mutant. The denominator S + DELTA is normalized to a mantissa
between 2^16 and 2^17 before the table seed and the Newton step, so y1 depends on the mantissa alone, and a bin
of low power only gives a larger shift n. The largest y1 of all is 65,532, three below the clamp, at a
denominator of 0 and at every power of two.

The bin unit bench drives ``ec_bin_recip`` with every denominator from 0 to 131,070 and compares y1 and n
with the bin model. All 131,071 results equal the model, and the largest y1 is 65,532 at 18 denominators.
Copies with the clamp removed and with the bound at 65,534 or 65,536 pass the same sweep, which shows that
the mutant is equivalent. With the bound lowered to 65,531 the sweep fails at those 18 denominators, and the
unit bench runs that copy as its bad input. A seed table entry one LSB high failed the sweep at 707
denominators while the random bin cases still passed.

The model cases already reach the top of the range. Over the four cases the model takes 9,880 reciprocals,
34 of them at 65,532, and none is clamped. ``nyquist`` has bins of no power, where the denominator is DELTA
(16). No case was added, because a transmit spectrum with deeper nulls cannot reach the clamp either. The
clamp is logic that no input reaches, and it stays in release 2.1, whose RTL changes only by the spare groups.

Spare cells
~~~~~~~~~~~

``make check-spares-netlist`` counts the spare cells in the synthesized netlist by name and type (70 groups
of 32, 2,240 cells) and checks that each input is held by its own group's tie cells, at most eight pins a tie,
with every output open. CI runs it. ``make check-spares`` reads the final layout and the table: every group at
its table place with all 32 cells fixed inside its block, the 560 spare tie nets with at most eight loads, all
within the group, the 140 spare flops clocked from their domain's controller, on ``scan_en`` and on a chain,
the spare flops and cell types within 200 um of each unit's registers, and every register with a group on its
clock within 200 um. ``make check-spares-placed`` does the same on the placed layout. ``make
check-spares-bad`` fails the layout check on a table without one group (``u_spare_rx_00``) and the netlist
count on a copy of the RTL with keep on the 70 group instances instead of their cells, where synthesis keeps
no spare cell at all.

The RTL lockstep run and the duty elaboration read one file of kit-cell models, ``tests/models/kit_cells.sv``,
written by ``make kit-cells`` from the kit's Liberty. ``make check-cell-models`` fails when that file differs
from what the Liberty gives or when a cell of the synthesized or final netlist has no model, and ``make
check-cell-models-bad`` shows both. The netlist runs (shift, reset, controllers, lockstep) use the kit's own
cell models.

Trial metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

The trial change of run 20 (TRIAL at 0x044) has a bench of its own, ``eco/trial/trial_tb.sv``, an extra bench
of the trial's sign-off configuration. It drives all four clocks and the three resets, checks TRIAL's reset
value, writes and reads the scratch bits with and without byte 0 strobed, sees TX_SEEN rise after
``tx_valid`` and fall only in a sym reset, checks PSLVERR low at 0x044 and high at 0x040 and 0x048, and reads
release 2.1's registers (ID, STEP, IRQ_EN) as before. ``make trial-bench`` runs it on the patched RTL and on
the trial layout's netlist, and ``make trial-bench-release`` shows it failing on release 2.1's RTL, where
0x044 answers with PSLVERR. The trial's copy of the main bench adds TRIAL to its register table, since the
sweep of unmapped addresses would read 0x044 as an error. ``make trial-refusals`` shows the ECO stage refusing
three bad change lists, and ``make trial-frozen-added`` shows sign-off's frozen check failing on the same
change made with one new cell. On release 3.0's layout (run 24) ``make trial-own-checks`` runs the own checks
that do not read the register map on the trial layout (chains, scan shift, the four-state reset of the
netlist, the controllers' pulses at both grades), and all pass. The lockstep check is not run there, since
the trial adds a register that release 1.1 does not have.

Release 3.0: fast grade
-----------------------

Release 3.0 has release 2.1's RTL, laid out again to close at 132 MHz, and signs the one layout off at two
grades. The standard configuration runs the bench at 8.333 ns as before. The fast configuration
(``signoff/dragonera_ec_fast.toml``, with ``designs/dragonera_ec_fast.json``) passes ``+period_ns=7.576``,
so every bench run has sym_clk at 7.576 ns and rx_clk at 9.470 ns, with pclk and scan_clk unchanged. The
bench and its case data are frozen at release 2.1's version for this release. The table gives what runs at
which grade on release 3.0's layout (run 22).

.. list-table::
   :header-rows: 1

   * - Check
     - Standard grade
     - Fast grade
   * - sign-off ``bench``, twelve runs on the RTL
     - pass
     - eleven pass, ``apb`` fails (below)
   * - sign-off ``gatesim``, the runs on the synthesized and final netlists
     - pass
     - ``apb`` fails on both netlists, the other runs pass
   * - sign-off ``coverage`` and ``mutants``
     - pass (98.3% of lines, 96.1% of branches; 27 of 30 and 18 of 20 mutants)
     - not run, because they need every bench run to pass
   * - block cycles and latency, exact goals
     - 1,026 and 96
     - 1,026 and 96
   * - sign-off ``equiv`` and ``rtl``
     - pass
     - pass
   * - ``make check-lockstep`` and ``check-lockstep-netlist``
     - pass, at the standard periods as in release 2.1
     - not run
   * - ``make check-clear``
     - pass
     - pass
   * - ``check-coef-read``, ``check-clocks``, ``check-scan-en``, ``check-controllers``, ``report-resets``
     - standard constraints and periods
     - fast constraints and periods
   * - the other own checks
     - once, since their figures do not depend on the period
     - as standard

The sign-off checks of layout, timing and power ran in both configurations on the same final layout, each in
its own folder, and every one passed.

The apb run at 132 MHz
~~~~~~~~~~~~~~~~~~~~~~

At 7.576 ns the ``apb`` run fails with ``CTRL before the clear's bin pass: read 00000000``, from 168,513 ns
on. The run writes CTRL.CLEAR 2,000 ns after an ADC block ends, and then expects CTRL.CLEAR to read 1 until
165 sym_clk cycles after the next ADC block boundary, so it assumes that the clear's block starts after that
boundary. The monitor of the next section shows where the write landed in the design's block schedule:

.. list-table::
   :header-rows: 1

   * - Grade
     - CLEAR written
     - First snapshot after the write
     - Clear done
   * - standard, 8.333 ns
     - 172,972 ns
     - 181,532 ns (8.56 us later)
     - 185,272 ns
   * - fast, 7.576 ns
     - 163,672 ns
     - 165,052 ns (1.38 us later)
     - 168,472 ns

At the fast grade the write comes 1.38 us before the design's next snapshot, and that snapshot carries the
clear, exactly as the interface document's Concurrent requests table says (the first snapshot after the
write). The clear is done at 168,472 ns and CTRL.CLEAR reads 0, while the bench still expects 1 until 165
cycles after the next ADC block boundary, and it reports the read at 168,513 ns as an error. At 8.333 ns the
next snapshot comes 8.56 us after the write, the clear ends after the point that the bench waits for, and
its expectation holds. The design follows the interface at both grades. The bench was frozen for release
3.0, so the miss stood in ``tb/pending`` for the fast configuration: its ``bench`` check on ``apb`` and,
because they need every bench run to pass, its ``coverage``, ``mutants`` and ``gatesim`` checks.

Release 3.0's account gave the write's delay in nanoseconds as the cause. The probe of release 3.1 shows
the real one: the run took its block phase from the first exact word that it judged after its register
sweep, 2 at 8.333 ns and 44 at 7.576 ns, where the design's blocks start at bench samples 64k + 1 and
64k + 2. Its "ADC block end" at the fast grade was 42 samples after the design's, so the write landed 9
samples before the design's next block start. Release 3.1 corrects the bench (see below).

CTRL.CLEAR monitor
~~~~~~~~~~~~~~~~~~

``make check-clear`` (``tests/clear/``) binds a monitor into the frozen bench and runs its ``apb`` run on the
RTL at 8.333 ns and at 7.576 ns. The monitor follows each CLEAR write from the pending flag that it sets to
the first configuration snapshot after it and to the end of the clear that the snapshot starts. CTRL.CLEAR
(pending or busy) must read 1 from the write until the clear reports done, the clear must not be dropped
before a snapshot takes it, and it must end within one block of its snapshot. The bench's own verdict is not
judged there. It passes at both periods with the figures of the table above, and CI runs it.
``make check-clear-bad`` runs a copy of u_apb whose snapshot does not start the clear, and the monitor fails
with ``CTRL.CLEAR fell before the clear was done``.

Coefficient read
~~~~~~~~~~~~~~~~

u_coef's clock-to-output at the slow corner leaves its capture registers in u_bin the least margin of any
SRAM read, so ``make check-coef-read`` reads it on the final layout in functional mode at the slow corner,
with extracted wires and the grade's constraints. Each of the 64 ``A_DOUT`` nets must reach one capture
register (``u_bin.coef_q``) at its D pin with no cell between, ``A_CLK`` must arrive no later than the
earliest capture register and within 0.6 ns of the latest, and setup must be met at every capture register.
On run 22's layout ``A_CLK`` arrives at 1.989 ns and the capture registers at 2.226 to 2.250 ns, and the
worst setup slack is +0.371 ns at the fast grade and +1.128 ns at the standard grade.
``make check-coef-read-bad`` puts one buffer on ``A_DOUT[0]`` of a copy of the routed layout, and the check fails
there. It also fails on release 2.1's layout, where repair had put a buffer on each of the 64 ``A_DOUT``
nets.

Reset recovery
~~~~~~~~~~~~~~

In shift and capture the reset ports bypass their synchronizers and reach every register of their domain
across the die. ``make report-resets`` reads the placed layout (``3_place.def``, estimated wires) with each
mode's constraints of the grade, sets the grade's bound (7.0 or 6.3 ns, from the grade's limits) on every
reset port again, and reports per port and mode the number of endpoints, the latest arrival with recovery and
the earliest arrival at a reset pin. It fails where recovery misses the bound or a port reaches no endpoint.
On run 22's placed layout the arrivals are the same in shift and capture and at both grades, so only the
slack moves with the bound:

.. list-table::
   :header-rows: 1

   * - Port
     - Endpoints
     - Earliest at a reset pin (ns)
     - Latest with recovery (ns)
     - Slack at 7.0 ns, 6.3 ns
   * - ``sym_rst_n``
     - 1,228
     - 0.255
     - 3.425 (``u_apb.clear_busy``)
     - +3.575, +2.875
   * - ``rx_rst_n``
     - 65
     - 0.221
     - 2.440
     - +4.560, +3.860
   * - ``pclk_rst_n``
     - 155
     - 0.342
     - 1.636
     - +5.364, +4.664

On the floorplan, before the reset nets are buffered, the check fails at both grades on ``sym_rst_n`` in
shift mode (``make own-checks-bad``).

Controllers and scan_en at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller testbench takes its functional periods as parameters. ``make check-controllers`` runs the
final netlist at the periods of each grade's design file, so at the fast grade every trigger must give two
sym_clk pulses 7.576 ns apart and two rx_clk pulses 9.470 ns apart, none narrower than half of that period.
On run 22's final netlist every one of the 600 triggers gave two pulses at the sym_clk and rx_clk switches
and one at the pclk switch, and the narrowest phases were exactly half a period: 4.167 and 5.208 ns at the
standard grade, 3.788 and 4.735 ns at the fast grade. With the capture window cut to one cycle in the netlist
the check fails at both grades.

The testbench lowers scan_en from 2 ns after the last shift edge, earlier than the test sequence allows,
because at 7.576 ns an earlier fall can put the first capture pulse within half a period of the end of the
shift pulse. With the capture window opened one cycle early, the unit test now sees a sym_clk low phase of
0.074 ns.

``make check-scan-en`` holds the scan_en network to 5.0 ns in shift and to three sym_clk periods of the grade
in capture (25.0 ns and 22.7 ns). On run 22's layout the worst arrival with setup is 2.815 ns, at a spare
flop's scan enable (``u_spare_sym_39.u_flop1``), over 6,515 endpoints. The network is timed without clocks,
so the arrival is the same at both grades. On the placement before scan_en gets its tree the check fails in
shift at the standard grade and in capture at the fast grade.

Lockstep
~~~~~~~~

The lockstep check against release 1.1's RTL is unchanged. It runs at the standard periods, on the RTL in CI
(seeds 1 to 8) and on the final netlist among the own checks (seeds 1 to 3). The RTL is release 2.1's, so
the RTL run shows what it showed there. The netlist run covers release 3.0's netlist, which synthesis built
for the shorter period, and it passes on run 22's final netlist with latency 96 and BUSY_MAX 1,026 on every
seed.

Not run
~~~~~~~

- The fast configuration's ``coverage`` and ``mutants``, which need every bench run to pass.
- The lockstep check at the fast grade's periods.
- The hand-off's model and constraint checks on release 3.0's layout, and the unit split of power.

Release 3.1: block phase
------------------------

Release 3.1 is release 3.0's RTL, constraints and layout with the testbench corrected. Its final DEF is run
22's. The bench is the project's again, and the change touches only how it places blocks and the ``apb``
run's CLEAR check. Every other check of the bench stands as it was.

Block phase probe
~~~~~~~~~~~~~~~~~

``make probe-phase`` binds a monitor into the bench (``tests/probe/``) and runs, at both grades, every run
that places waits or resets by the bench's phase: ``apb``, ``collide``, both ``drift`` runs, ``reset_sym``,
``reset_rx``, ``reset_pclk`` and ``scan``. The monitor takes the design's block starts from u_seq and the
rx side's count, and reports each start against the bench's ``block_phase`` and ``rx_origin``, the snapshot
edge's distance from the rx_clk edge that took the block's last sample, and the stepped resets' distance
from the pointer crossing. ``make probe-phase-before`` runs the same on release 3.0's bench, taken from its
commit. The probe judges nothing. It fails only when a run cannot be built or gives no verdict or no
monitor row.

.. list-table:: Bench phase against the design's, before and after the correction
   :header-rows: 1

   * - Run
     - Design's phase, 8.333 / 7.576 ns
     - Release 3.0's bench
     - Corrected bench
   * - ``apb``
     - 1 / 2
     - 2 / 44, no block start agrees (the run fails at 7.576 ns)
     - 1 / 2, every start agrees
   * - ``scan``
     - 1 / 2
     - one sample early after every all-resets round, 78 of 86 starts disagree
     - every start agrees
   * - ``reset_sym``, ``reset_rx``, ``reset_pclk``
     - 1 / 2
     - one sample early for the 3 blocks after power-up, then corrected by the first exact word
     - every start agrees
   * - ``collide``, ``drift``
     - 1 / 2
     - agree
     - agree

The design's blocks start one sample later at 7.576 ns because the bench drives one sample before the rx
side can take its first one after power-up at that period, not because the design behaves differently.
Over all runs the snapshot edge came 103.0 to 130.1 ns after the rx_clk edge that took a block's last
sample at 8.333 ns, and 97.0 to 124.0 ns at 7.576 ns, inside the interface's window (102.5 to 130.8 ns and
96.8 to 124.4 ns).

.. list-table:: Stepped resets from the pointer crossing, in sym_clk cycles (rx_clk for ``reset_rx``)
   :header-rows: 1

   * - Run
     - Release 3.0's bench, 8.333 / 7.576 ns
     - Corrected bench, 8.333 / 7.576 ns
   * - ``reset_sym`` (40 rounds)
     - -1.4 to 36.0 / -1.9 to 36.0
     - -2.6 to 35.0 / -3.6 to 34.0
   * - ``reset_pclk`` (40 rounds)
     - -1.6 to 36.0 / -1.9 to 36.0
     - -2.8 to 35.0 / -3.6 to 34.0
   * - ``reset_rx`` (16 stepped rounds)
     - -17.1 to 16.6 / -16.5 to 17.0
     - -17.1 to 15.6 / -16.5 to 16.0
   * - ``scan`` (7 all-resets rounds)
     - -12.4 to 12.1 / -12.5 to 12.1
     - 1.0 to 30.1 / 1.0 to 30.1

The reset runs also print their stepped resets' range from the bench's own block end. The corrected ranges
cover the crossing, the block start and the snapshot handshake in every run. Some crossings are estimated
from the block before, where a reset stopped the pointer, to about one sym_clk cycle.

CLEAR check of the ``apb`` run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run writes CLEAR once at sample 8 and once at sample 56 of a block. It fails if a write's access phase
ends less than one sample period (16 rx_clk cycles) from the snapshot window of the block end before or
after it. CTRL.CLEAR must read 1 in every poll until 165 + 128P sym_clk cycles after the earliest start of
the next block (its block end plus 2 Trx + 3 Tsym), the bin pass's earliest end, and 0 at the bench's next
block end. The table gives the bench's figures from sign-off's runs and the CTRL.CLEAR monitor's
(``make check-clear``), in ns.

.. list-table::
   :header-rows: 1

   * - Grade, write
     - Written
     - Block end after it
     - Snapshot
     - Last poll
     - Clear done
     - Read 0
   * - standard, sample 8
     - 172,292
     - 181,414
     - 181,532
     - 184,932
     - 185,272
     - 192,092
   * - standard, sample 56
     - 212,292
     - 213,412
     - 213,532
     - 216,952
     - 217,272
     - 224,092
   * - fast, sample 8
     - 166,352
     - 174,645
     - 174,752
     - 177,852
     - 178,172
     - 184,372
   * - fast, sample 56
     - 202,732
     - 203,737
     - 203,852
     - 206,912
     - 207,252
     - 213,452

The last poll comes 320 to 340 ns before the clear is done. ``make check-apb-bad`` (in CI) runs the ``apb``
run on the design and on four copies with one fault each, at both grades. The design passes, and every copy
fails:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - First error at both grades
   * - ``no_start``
     - the snapshot that takes the clear does not start it
     - CTRL before the clear's bin pass reads 0
   * - ``second_snapshot``
     - the snapshot carries the running clear instead of the pending one, so the second snapshot takes it
     - CTRL after the clearing block reads 4
   * - ``early_fall``
     - CTRL.CLEAR is a flag set by the write and ended by the next block's end report, so it falls a block
       before the clear is done
     - CTRL before the clear's bin pass reads 0 (the write at sample 8)
   * - ``bin_start``
     - the clear is reported done when its bin pass starts
     - CTRL before the clear's bin pass reads 0

Release 3.0's bench passes ``second_snapshot`` at both grades, ``early_fall`` at 7.576 ns and ``bin_start``
at 8.333 ns. The ``early_fall`` copy is caught only through the write at sample 8.

``make check-bench-bad`` (in CI, added after the release commit) runs two copies of the bench on the design at
both grades, and each must fail with its own message. In the first the late write moves to sample 63, and the
window check refuses it (``within a sample period of the snapshot window``). In the second the origin is set
one sample early after a reset, as release 3.0's bench did, and the ``collide`` run finds block 8 straddling
the design's boundary.

Lockstep at both grades
~~~~~~~~~~~~~~~~~~~~~~~

The lockstep bench takes ``+period_ns`` and sets rx_clk from it as the testbench does. ``make check-lockstep``
and ``check-lockstep-netlist`` run every seed at 8.333 ns and 7.576 ns (``LOCKSTEP_PERIODS``), and each log
must name the period that was asked for. On the RTL seeds 1 to 8 pass at both periods (about 300,000
comparisons a seed), and on release 3.0's final netlist seeds 1 to 3 pass at both.

Sign-off at both grades
~~~~~~~~~~~~~~~~~~~~~~~

Both configurations gave SIGNOFF PASS on run 22's layout with ``--record`` (run 25) and with the release bars
from a clean checkout (run 26), with ``tb/pending`` gone. At both grades the twelve runs pass on the RTL and,
from three random starts and from all ones, on the synthesized and final netlists. Coverage is 98.3% of
lines and 96.1% of branches, and 27 of 30 mutants and 18 of 20 control mutants are caught. The survivors are
8, 18, 21, 101 and 107 at both grades, those of release 2.0's table above, with the same reasons. A better
test for them would change the bench beyond the block phase, which release 3.1 leaves alone.

The trial's two configurations, on release 3.0's layout with the trial change and the corrected bench, both
gave SIGNOFF PASS with 31 checks (run 27), so the fast twin's bench, coverage, mutants and gatesim pass as well.

Not run in release 3.1
~~~~~~~~~~~~~~~~~~~~~~

- Better tests for the five surviving mutants.
- The lockstep check on the trial's layout, whose change adds a register.
- The narrowed window margin (a write at sample 62) was seen to fail only on a scratch copy of the bench.

Release 4.0: compact outline
----------------------------

Release 4.0 has release 3.1's RTL, bench, case data and constraints, laid out in a compact outline beside
the released one. The bench is the locked release 3.1 bench and was not changed. What we verified on the
compact layout, at both grades (runs 28 and 30):

- sign-off's bench (twelve runs on the RTL), gatesim (both netlists), coverage and mutants, with the same
  results as release 3.1: 18 of 18 runs, 24 of 24 gate-level runs, lines 98.3% and branches 96.1%, mutants
  27 of 30 and 18 of 20 with survivors 8, 18, 21, 101 and 107,
- equivalence and the RTL comparison of the compact final netlist,
- the lockstep check against release 1.1's RTL on the compact final netlist, seeds 1 to 3 at 8.333 ns and
  at 7.576 ns,
- every own check, among them the spares against the compact table, the utilization against the compact
  outline's own 67.5% target, and the shift run through the eight chains of the compact netlist,
- the bad inputs of every own check on the compact layout (``make own-checks-bad OUTLINE=compact``), with
  one more for the utilization check: each outline's placed layout judged against the other outline's
  target fails,
- the metal-only trial change on the compact routed database, with its own bench on the patched RTL and
  on the trial layout's netlist, the stage's three refusals and sign-off's frozen check on the same change
  with a new cell (run 29).

The released outline's final DEF is run 22's byte for byte, so its verification stands as in release 3.1.

Release 4.1: bench gaps
-----------------------

Release 4.1 keeps release 4.0's RTL. The bench gains one check inside the ``converge`` run, CI gains one bad
copy of the design, and two of the five surviving mutants are answered by proofs. ``design.json`` still
lists twelve runs, the most that sign-off's design check accepts, so nothing was added as a run of its own.

Clear under FREEZE
~~~~~~~~~~~~~~~~~~

A clear must zero every coefficient in the bin pass of the block whose snapshot carries it, and CTRL.CLEAR
falls when that pass has ended (interface document, CTRL). The ``apb`` run checks when CTRL.CLEAR falls,
but its transmitter is silent, so its coefficients are zero throughout. ``collide`` reads the coefficients
three blocks after a clear, and ``config`` judges the clear through the model's words. No run read the
coefficients right after the clear, which is what software does once CTRL.CLEAR reads 0.

``converge`` ends with adapted coefficients, so the check is placed there, after the model comparison and
the residual check:

- CTRL is written with ENABLE and FREEZE at sample 32 of a block. Two blocks later, eight coefficients (bins
  3, 17, 31 and 45 of both partitions) are read back and must all be nonzero.
- CTRL is written with ENABLE, FREEZE and CLEAR at sample 32 of the next block, at least a sample period
  from either snapshot window, as in the ``apb`` run.
- From the earliest end of the clearing block's bin pass (165 + 128P sym_clk cycles after its earliest
  start) CTRL is polled until CLEAR reads 0, and it must then read ENABLE and FREEZE alone. The same eight
  coefficients are read at once and must be zero, and the last read must end before the bench's next block
  end.
- Two block ends later the eight coefficients must still be zero.

FREEZE is needed for the last step. Without it a correct design adapts again from the block after the
clear, and the coefficients are no longer zero. With FREEZE set the bin pass writes them back unchanged, so
they stay at zero.

.. list-table:: The check at both grades, in ns (run 31, ``make check-apb-bad``)
   :header-rows: 1

   * - Grade
     - CLEAR written
     - Block end after it
     - CTRL.CLEAR read 0
     - Last coefficient read
     - Next block end
   * - standard
     - 752,752
     - 757,877
     - 761,752
     - 764,632
     - 768,543
   * - fast
     - 684,412
     - 689,055
     - 692,612
     - 695,372
     - 698,752

Each coefficient read takes 360 ns, so the eight reads end 3.9 us (standard) and 3.4 us (fast) before the
block end. ``converge`` now simulates 784 us instead of 705 us, about 0.3 s more in Verilator. In run 31
sign-off noted that the twelve runs took 46 s (standard) and 42 s (fast) together, over its 40-second guide,
while other sign-offs loaded the machine. The same runs took 30 s in the last standard sign-off before the
change.

The bad copy ``late_clear`` of ``make check-apb-bad`` (in CI) delays u_bin's clear flag by one bin pass in
a copy of ``ec_seq``, so the coefficients are cleared a block late while CTRL.CLEAR falls at the normal
time. ``converge`` fails on it at both grades, with all eight coefficients still at their adapted values
after CTRL.CLEAR has read 0. The design passes at both grades.

.. list-table:: Runs on ``late_clear`` (run 31)
   :header-rows: 1

   * - Run
     - Standard grade
     - Fast grade
   * - ``converge``
     - fails: ``ERROR at 762133.3 ns: in the clearing block after its bin pass: coefficient 0/3 reads
       000049bc 000067c1``
     - fails: ``ERROR at 692933.3 ns``, the same coefficient
   * - ``apb``
     - passes, CTRL.CLEAR falls in time
     - passes
   * - ``collide``
     - passes, its read three blocks after the clear finds zeros
     - passes
   * - ``config``
     - fails on the words of block 19, whose snapshot carries the case's clear
     - fails, as standard

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's draw left mutants 8, 18, 21, 101 and 107 standing at both grades since release 3.1 (release 2.0's
table above gives each change). Mutant 18, the reciprocal's clamp, was shown unreachable by the bin unit
bench's sweep in release 2.1. For the other four we looked for a change to an existing run that tells the
mutant at the ports, and where none exists, for a proof that finishes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Reason
   * - 8, BUSY_MAX's comparison with bit 0 of BUSY_MAX inverted
     - stays listed
     - The comparison's bit 0 decides only when a block takes exactly one cycle more than an even BUSY_MAX.
       Every block takes 1,026 cycles, at every decimator phase (``drift``), so no stimulus reaches it. On
       u_apb alone the mutant is not equivalent, since the block length is then a free input. A proof that
       the block length never changes would have to cover u_seq and the four units whose busy signals it
       waits for, and we have none that finishes.
   * - 21, ``~scan_en`` stuck at 1 in u_xdl's memory enable
     - stays listed
     - The mutant lets u_xdl be read and written while scan_en is high. In the RTL the datapath runs on
       scan_clk while shifting, so u_xdl then holds other words, but the registers hold shifted data when
       test mode ends and the specification defines no function until the resets, after which the
       initialisation writes every u_xdl word before a block reads it. No run can judge the difference at
       the ports, and an equivalence proof does not hold, since the mutant does change u_xdl.
   * - 101, ``busy || lane_valid[stage]`` stuck at 0 in the bin datapath's busy term
     - proved to change no output of u_bin (``bin_pass_end``)
     - see below
   * - 107, ``!load_start && b_valid[1]`` stuck at 1 in the load's ``half_load``
     - proved to change no output of the load unit in u_seq (``seq_load_start`` and ``seq_load_half``)
     - see below

Mutant proofs
~~~~~~~~~~~~~

``make check-mutant-proofs`` (``tests/mutants/``) runs three SBY proofs on the RTL as Yosys reads it
(``read_slang`` without the RTL's assertions), with ABC's PDR engine, which either proves a property for every
reachable state or gives a counterexample. Each proof takes one unit from a reset, with every input free after
it, so it covers any behaviour of the rest of the design. The units' registers sit behind the kit's clock gates,
so the proofs run with ``multiclock on`` and the gate's latch model from ``tests/models/kit_cells.sv``. A
proof passes only when the engine returns PASS, and a time-out or an undecided proof fails the target.

The properties are written on the design's RTL, each with the mutant's exact change, and are bound into the
unit, so the RTL is not copied or edited:

- ``bin_pass_end``. u_bin ends a bin pass when ``pass_cycle`` has passed the Nyquist write, ``it_run`` is
  low, ``item_event`` is empty and the datapath's busy term, the OR of ``lane_valid`` over its 17 stages, is
  low. Mutant 101 drops stages 0 to 2 from that OR. Wherever the other three terms hold, the busy term must
  equal the OR over stages 3 to 16. The busy term is read nowhere else, so every register of u_bin takes the
  same values with the mutant.
- ``seq_load_half``. Mutant 107 also loads the load's held half in cycles without a B sample and at the
  load start. A copy of the half register with the mutant's load rule must equal the register wherever a word
  takes the half (``half_valid`` and ``b_valid[1]``), which is the only place where it is read, so every word
  written to the banks is the same. On the load unit alone this fails: a load start while the unit is still
  busy leaves a gap in the B samples, and the copy then takes an A sample. The proof therefore assumes that no
  load starts while ``load_busy`` is high.
- ``seq_load_start`` proves that assumption on u_seq with all its inputs free. The sequencer waits for
  ``load_busy`` to fall before it leaves the load pass, and starts the next load a block later.

``make check-mutant-proofs-bad`` runs each proof on a bad input, and each must end with a counterexample:
``bin_pass_end`` with the busy term dropped whole, ``seq_load_start`` on the load unit alone, whose load start is
a free input, and ``seq_load_half`` with the copy taking its sample from the other port.

.. list-table:: Proofs (run 31)
   :header-rows: 1

   * - Proof
     - Result
     - Bad input
   * - ``bin_pass_end``
     - PASS after 1 s, in both runs of the target
     - counterexample at step 540 or 542 after 56 s, a pass that ends with results still in the datapath
   * - ``seq_load_start``
     - PASS after 17 s and after 1,561 s
     - counterexample at step 2 after 1 s
   * - ``seq_load_half``
     - PASS after 1,087 s and after 1,018 s
     - counterexample at step 8 after 1 s

The proofs' times vary between runs on the shared machine: ``seq_load_start`` took 6 to 1,561 s and
``seq_load_half`` 792 to 1,087 s over four runs each. ``make check-mutant-proofs`` therefore gives each proof
3,600 s, and it runs outside CI.

In run 31 we tried the team's equivalence checker first, on u_bin's RTL against a synthesized copy of the unit with
mutant 101. The unmutated unit passed, from any start state and from the reset, but the mutant was left
undecided after 421 s from any start state and with 9,288 compare points open after 300 s from the reset.
An undecided proof is a miss, so the property proofs stand in.

Sign-off still reports 101 and 107 as survivors, because its own analysis did not decide them. The proofs
answer them outside sign-off, and the draw is not changed.

Draw at both grades
~~~~~~~~~~~~~~~~~~~

Sign-off's bench groups ran at both grades with the changed bench (run 31). Both grades drew the same 30
mutants over all modules (0 to 30, with 19 proved equivalent and replaced) and the same 20 in control logic
(90 to 111, with 96 and 98 proved equivalent), as in release 4.0.

.. list-table::
   :header-rows: 1

   * - Draw
     - Standard grade
     - Fast grade
   * - all modules
     - 27 of 30 caught, first by ``workload`` (24 mutants), ``scan`` (10 and 11) and ``apb`` (16)
     - 27 of 30, the same runs
   * - control logic
     - 18 of 20 caught, first by ``workload`` (13 mutants), ``apb`` (102 and 104), ``config`` (103) and
       ``scan`` (105 and 106)
     - 18 of 20, with ``config`` first on 102 to 104 and the rest as standard
   * - survivors
     - 8, 18 and 21 (all), 101 and 107 (control)
     - the same

Coverage is 98.3% of lines (1,790 of 1,821) and 96.1% of branches (694 of 722) at both grades, and gatesim
passes all twelve runs on both netlists from all four starts.

Not run in release 4.1's bench work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's layout, timing and deck groups, which the bench does not touch. The bench groups ran with
  ``--only``, so both verdicts are PARTIAL.
- In the four-state simulator only the runs of ``make check-apb-bad``, ``check-bench-bad`` and
  ``check-clear`` ran, at both grades, with ``apb``, ``collide`` and ``config`` also on ``late_clear``. The
  other runs did not change, and they passed in Verilator and in gatesim.
- The lockstep check, since the RTL did not change.
- Mutants 8 and 21 stay listed with the reasons above, and 18 as in release 2.1.

Release 4.1: fill, density and the chip's feed
----------------------------------------------

This section's checks ran on release 4.0's layouts with the fill stage's fill (runs 32 to 35). The fill
checks ran again on release 4.1's new layouts (run 37), as own checks. What was checked on the filled
layouts of both outlines:

- ``make check-fill``: no fill on TopMetal2, in the keep-out or within each layer's keep-back of it, of the
  die edge or of a pin, over an SRAM on Metal1 to Metal4, or on Activ and GatPoly over a cell. It fails on
  six bad inputs, one fill shape each (``make check-fill-bad``), and it failed once on the real layout, on
  fill that abutted the keep-out (run 33).
- ``make check-fill-routed``: the filled DEF holds every line of the routed DEF, the fill and its
  obstructions aside, so no cell, place, net, wire or pin changed. It fails on a copy with one cell moved by
  a site (``make check-fill-routed-bad``).
- the kit's density rules in the density configurations (run 34) and on their own (run 33): only TM2.c
  fails, and it stands in ``tb/pending`` under the two density configurations alone.
- the kit's filler rules, extra rules included, after the fill spacing was mended (run 34), and sign-off's
  router check with the fill and its obstructions (run 34).
- LVS with the fill in both density configurations (run 34, 13 of 13 on each outline).
- sign-off's extraction against the fill: the same parasitics with and without it (run 33), so sign-off's
  timing and power leave the fill out. The fill-aware view, with the fill drawn as grounded metal, gave
  each outline's power, setup and hold with the fill at both grades (``make signoff-fill-rc``, run 34).
- the chip's feed: the release configurations feed each net at the crossings of the assumed TopMetal2
  stripes, and the feed script fails on stripes that break TM2.a or TM2.bR and on a DEF without the
  keep-out (``make check-feed-bad``, run 32). The bound's runs at the fast grade (run 32).
- the metal-only ECO from the filled database on both outlines: the stage removes the fill on Metal1 to
  Metal5 and the fill obstructions, the fill stage fills the trial's database again, and
  ``make trial-front-fill`` finds the trial's Activ and GatPoly fill equal to the start's and fails on a copy
  without one shape. The trial configurations of both outlines gave SIGNOFF PASS at both grades (run 35).

On release 4.1's layouts the four release configurations read the filled layouts (run 37). Not run on them:
the density configurations, the fill-aware view and the bound's runs.

Release 4.1: mends after resets
-------------------------------

Release 4.1 mends the first block after a sym reset, a CLEAR that meets a sym reset, the overrun event, the
pclk logic's reset crossings and the scan_en rule (run 36). The tests:

- the ``reset_sym``, ``apb`` and ``config`` rows above: the first block after power-up with a late sym
  release and after each full round of sym resets, four CLEAR cases around a sym reset, eight bursts of two
  refused samples, and DELTA writes just after the snapshot window. Each new check failed on release 4.0's
  RTL at both grades, except the DELTA writes, which release 4.0 already met and which fail on a copy whose
  bundle bypasses the staged copy.
- ``make check-reset-crossings`` (``scripts/check_reset_crossings.py``): the RTL is elaborated with test mode
  and scan_en held low, each register's asynchronous reset is traced through gates and reset synchronizers
  to its ports, and every register that captures, through logic alone, from a register that a reset clears
  while it is not cleared by that reset is grouped by destination, source reset and destination reset. Each
  group must be covered by an entry of ``scripts/reset_crossings.toml`` with a scheme and a written reason;
  an unlisted group, an entry that matches nothing, an entry without a reason, or a ``single`` or
  ``synchroniser`` entry whose structure does not fit fails it. SRAM inputs are not judged. It reads 139
  groups, each covered, on release 4.1's RTL. ``check-reset-crossings-bad`` runs it on release 4.0's
  ``ec_apb.sv`` (22 unlisted groups, the snapshot bundle from the APB registers among them) and on four
  broken lists; both run in CI.
- the unit bench of u_apb (``tests/unit/apb``): a read in the cycle after a COEF_SEL write, a pclk reset just
  after the snapshot edge, CLEAR across a sym reset, and no event from a cleared toggle, each with a faulty
  copy that it catches.
- the lockstep check: release 1.1's RTL gets the same mends (``tests/lockstep/mends.patch``), and all 16 runs
  on the RTL and the 6 on each final netlist pass. Without the patch the RTL runs fail where the mends act.
- ``make check-scan-en`` with the hold side at both corners (Scan enable above), and its two bad inputs in
  ``make own-checks-bad``.

No simulation here has delays, so none shows the reset-crossing hazard itself; the crossing report stands as
its test. The bench's ``scan`` run keeps its wider scan_en window and its exit with a pclk reset alone.

Release 4.1: overrun spacing and crossing
-----------------------------------------

Two more faults of the rx side are mended in release 4.1 (run 38). A sample exactly 12 rx_clk cycles after the
last sample taken was refused, because the spacing count started at 0 on the edge that took a sample. Two
overrun events two rx_clk cycles apart (a refusal, a sample taken and a refusal) could both vanish in the
crossing into pclk, because its toggle changed twice within one pclk period. The overrun crossing now changes
its toggle at most once every four rx_clk cycles and holds one pulse back (clocking chapter, Crossings). The
tests:

- the ``apb`` row above: the sample at the spacing limit fails on the earlier RTL at both grades. The overrun
  pairs fail there at both grades as well, since the first two pulses were one event, and on a copy with the
  spacing mend alone they fail at the fast grade, where both events vanished in 3 of 60 tries. The mended
  RTL counts two in every try at both grades.
- the ``no_merge`` assertion of the overrun crossing runs in every simulation of the bench, and
  ``make check-event-merge-bad`` shows it failing the apb run on a copy whose held pulse is never released.
- the lockstep check: release 1.1's RTL gets both mends, and the 16 RTL runs pass. Its stimulus reaches
  neither case, so they pass without them as well.

No simulation here has delays, so the crossing's margin rests on the spacing table of the clocking chapter and
the bound on the crossing, which sign-off checks.

