==============================
dragonera_ec specification
==============================

dragonera_ec cancels the echo of the downstream PAM16 signal in the upstream samples of one wire pair of an
HDBaseT-class video extender transmitter. The transmitter sends four 4-bit symbols per sym_clk cycle (480 MBd at
120 MHz) and the upstream ADC delivers 12-bit samples at 6 MS/s. The block decimates the transmit symbols to the
upstream sample grid, keeps a partitioned frequency-domain adaptive filter (overlap-save, 128-point transforms on
64-sample blocks, normalized LMS), subtracts the replica from the ADC samples and returns 14-bit cancelled samples
at a constant latency. The chip has four instances, one per pair.

The block is one flat level in IHP SG13G2 with nine of the kit's SRAMs. Its ports and registers are specified in
the interface document (``doc/interface.rst``), and its implementation limits stand in
``signoff/dragonera_ec.limits.toml``.

Data flow
=========

One 64-sample block completes every 1,280 sym_clk cycles, paced by the ADC samples. For each block we:

- load the newest 64 decimated transmit samples into the transform banks,
- transform them (T1) to the transmit spectrum X,
- run the bin pass, which forms the replica spectrum Y from the coefficients of every partition, applies the
  normalized gradient of the previous block and updates the bin power,
- inverse-transform the replica (T2) and subtract it from the ADC samples,
- transform the error (T3), and
- constrain the coefficients of one partition per block (T4 inverse, zero the taps that belong to the
  filter, T5 forward, subtracted from that partition at the next block).

The coefficient update of block k is first used by block k+2.

Units
=====

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_dec``
     - ``ec_dec``
     - sym_clk
     - 80:1 decimator, fourth-order CIC with a 4-symbol polyphase first section
   * - ``u_tf``
     - ``ec_tf``
     - sym_clk
     - transform engine, two radix-2 butterflies, bank map and multiplexers, twiddle table
   * - ``u_bin``
     - ``ec_bin``
     - sym_clk
     - bin processor: replica, bin power, reciprocal, gradient, leakage, coefficient update
   * - ``u_ups``
     - ``ec_ups``
     - sym_clk
     - subtract pass, error into the output queue and the banks
   * - ``u_ups_rx``
     - ``ec_ups_rx``
     - rx_clk
     - ADC queue writes, output queue reads at the fixed latency, underrun and overrun
   * - ``u_seq``
     - ``ec_seq``
     - sym_clk
     - block start, pass schedule, transmit load, memory initialisation
   * - ``u_apb``
     - ``ec_apb``
     - pclk
     - APB4 registers, configuration snapshot, coefficient readback, status crossings
   * - ``u_occ_sym``, ``u_occ_rx``
     - ``ec_occ``
     - own clock
     - clock controllers for scan shift and at-speed capture
   * - ``u_pclk_tm``
     - ``ec_pclk_tm``
     - pclk
     - pclk test clock switch

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Clocks
     - Contents
   * - ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - sym_clk on both ports
     - transform data, 16-bit real and imaginary parts
   * - ``u_coef``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sym_clk
     - coefficients of partition p, word k at ``{p, k}``; bin power in bits 63:48 of partition 0
   * - ``u_xdl``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - sym_clk
     - transmit spectra of the last blocks, 64 words a block
   * - ``u_txh``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - sym_clk on both ports
     - decimated transmit samples, four blocks
   * - ``u_adcq``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - A on rx_clk, B on sym_clk
     - ADC samples at ``n mod 256``
   * - ``u_usq``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - A on sym_clk, B on rx_clk
     - cancelled samples at ``n mod 256``, with bits 9:8 of ``n`` as a tag

Every SRAM output is captured by a register placed at its pins, with no logic in between, because the macros'
clock-to-output at the slow corner is 5.1 to 6.7 ns of the 8.333 ns period. The ``A_DLY`` and ``B_DLY`` pins are
tied to 1 and the BIST inputs are tied off. Every memory enable is held low while ``scan_en`` is high, so that
shifting writes nothing.

.. include:: plan/numerics.rst

.. include:: plan/transform.rst

.. include:: plan/bin.rst

.. include:: plan/schedule.rst

.. include:: plan/clocking.rst

.. include:: plan/floorplan.rst

.. include:: plan/power.rst
