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
scan_en stay low.

Inputs change 1 ns after the clock edge that launches them. The transmit driver puts four symbols on
``tx_sym`` every sym_clk cycle. The ADC driver gives one ``adc_valid`` pulse every 16 rx_clk cycles and
keeps every sample it sent, indexed from the start of the run.

How cancelled samples are judged
--------------------------------

The monitor ties each ``us_valid`` pulse to the last ADC sample that the design took before it. The
specification says that the word presented at the arrival of sample ``n`` is the cancelled sample
``n - L``, so a constant latency shows as a constant difference of indices, whatever the phase of
rx_clk. Outside a reset window the monitor demands exactly one pulse per ADC sample and none while
rx_rst_n is low.

Two expectations are used:

- Pass-through. With the coefficients at zero the replica is exactly zero and ``us_data`` is the ADC
  sample sign-extended to 14 bits. We get a zero replica in two ways: CTRL.ENABLE low, or ENABLE high with
  a STEP of 0 after initialisation. ADC samples then come from a 12-bit maximal-length sequence, which is
  never 0 and does not repeat within 4,095 samples. A word from another sample, a stale queue entry or
  an uncleared SRAM word can therefore never pass for the expected one, and the only other word
  accepted is 0, inside the window that the specification allows after a reset.
- Model case. The bench drives the symbols and ADC samples of a case from ``tests/cases`` and compares
  every word with the model's output queue. The latency is taken as the one index difference at which
  the port stream matches the model, and it must equal the LATENCY register. Before the case's first
  word reaches the port the design must present 0.

Any disagreement is printed with the sample and block number, the run goes on to the end, and the last
line is ``BENCH FAIL``. A run that ends without a failure prints ``BENCH PASS``. A watchdog ends every run
after ``+watchdog_us`` (2 ms of simulated time by default).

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
     - model case ``converge`` at two partitions
     - every word against the model, and the residual echo power over the case's last window against
       the case's time-domain NLMS figure
     - review finding 1
   * - ``nyquist``
     - model case ``nyquist``: a transmit spectrum that falls from DC to Nyquist
     - every word against the model
     - review findings 10 and 11
   * - ``drift`` (``+rx_ppm=10000`` and ``-10000``)
     - pass-through traffic with rx_clk 1% fast, then 1% slow, against sym_clk
     - exact words at one latency, SLIP_COUNT against the drift, STATUS.SLIP set, no underrun, overrun
       or restart
     - slip rule, review finding 4 (the u_txh wrapper's assertion runs here)
   * - ``reset_sym``
     - sym_rst_n alone at its minimum length, three times, at different cycles of a block and of the
       snapshot handshake
     - only exact words or 0 reach ``us_data``; CTRL and STEP keep their values; the datapath keeps STEP
       = 0 (coefficients read back zero, words stay exact); UNDERRUN_COUNT moves
     - review findings 6 and 7
   * - ``reset_rx``
     - rx_rst_n alone, three times, with an ADC sample on the port in the first rx_clk cycle after
       release
     - no ``us_valid`` in reset; only exact words or 0; STATUS.RESTART and UNDERRUN set; coefficients
       stay zero
     - review findings 5 and 6
   * - ``reset_pclk``
     - pclk_rst_n alone, three times, stepped across the snapshot handshake at block start, with an APB
       write in the first pclk cycle after release
     - the write lands; registers back at reset values; the cancelled samples run on without a gap
     - snapshot rule, review finding 7
   * - ``reset_all``
     - power-up from a random state (``+verilator+rand+reset+2``), then all three resets together
       mid-traffic
     - no stale or random word reaches ``us_data``; words exact after the window; coefficients zero
     - review findings 6 and 8
   * - ``apb``
     - register sweep
     - reset values, written values and masks, byte strobes, PSLVERR on every unmapped word address,
       write-one-to-clear STATUS, clear-on-read BUSY_MAX
     - interface document, Registers

Reset windows
-------------

After a reset the design may present 0 for a limited number of samples. The bench allows
``L + (P + 4) x 64`` samples after a sym reset or power-up (initialisation, the next block start and the
first P blocks), and ``L + (P + 3) x 64`` after an rx reset (L samples of underrun, then the first P
blocks after the restart), with L at its limit of 128. Pulses may be missing for four samples after an
rx reset, since the rx side's reset synchronizer releases after the port. Every word after the window
must be exact.

Model cases
-----------

A case is a folder ``tests/cases/NAME`` with three files, written by the model's generator:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``case.txt``
     - one ``key value`` pair a line: ``blocks``, ``enable``, ``freeze``, ``step``, ``leak``, ``delta``,
       ``seed`` and ``low_pass`` of the symbol generator, ``symbol_start``, ``adc_start``, and for
       ``converge`` ``residual_window`` and ``residual_max_db``
   * - ``adc.hex``
     - one 12-bit ADC sample a line, ``64 x blocks`` lines
   * - ``queue.hex``
     - the model's ``u_usq`` word for each sample, 14-bit two's complement, same length

The bench releases the three resets together, programs the case's configuration, and then drives:

- symbol word ``t`` of the model's generator on ``tx_sym`` (tx_valid high) from sym_clk edge
  ``symbol_start + t`` after sym_rst_n rises, edge 1 being the first, and tx_valid low before it;
- ADC sample 0 at rx_clk edge ``adc_start`` after rx_rst_n rises, then one sample every 16 rx_clk cycles,
  and no ADC sample before it.

The transmit offset of the model follows from these two numbers and from the design's own reset
release and decimator phase, which the specification gives.

Sign-off runs
-------------

``design.json`` lists the runs under its ``bench`` key. All runs together must stay under 40 seconds,
because gate-level simulation and mutants repeat them.
