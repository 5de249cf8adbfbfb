Interface
=========

dragonera_ec is seen through its ports and through the APB4 registers of ``u_apb``. This note describes
release 1.1, which adds the interrupt output ``apb_irq`` and the register IRQ_EN to release 1.0 (see Release 1.0
below). The registers in pclk are
the only copy of the configuration. The datapath takes a snapshot of them at every block start and after its own
reset, so a change reaches the datapath at a block boundary, never inside a block.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output changes only after the rising edge
of its clock. ``test_mode`` and ``scan_en`` are low in functional operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``sym_clk``
     - in
     - 1
     -
     - transmit symbol clock, 120 MHz
   * - ``sym_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the sym_clk logic, active low
   * - ``tx_sym``
     - in
     - 16
     - sym_clk
     - four symbols a cycle, symbol 0 (the earliest) in bits 3:0; code c is level 2c - 15
   * - ``tx_valid``
     - in
     - 1
     - sym_clk
     - 0: the transmitter is silent and the four symbols count as level 0
   * - ``rx_clk``
     - in
     - 1
     -
     - upstream clock, 96 MHz, asynchronous to sym_clk
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the rx_clk logic, active low
   * - ``adc_data``
     - in
     - 12
     - rx_clk
     - ADC sample, two's complement, taken when ``adc_valid`` is 1
   * - ``adc_valid``
     - in
     - 1
     - rx_clk
     - one pulse per sample, every 16 rx_clk cycles
   * - ``us_data``
     - out
     - 14
     - rx_clk
     - cancelled sample, saturated two's complement; 0 while the rx logic is in reset
   * - ``us_valid``
     - out
     - 1
     - rx_clk
     - one pulse per ADC sample taken, four rx_clk cycles after its ``adc_valid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous
   * - ``pclk_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_*``
     - in and out
     -
     - pclk
     - APB4 completer, see APB below
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - interrupt request, active high level, see Interrupt below
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 25 MHz, shift only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode, see the test-control note
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan_clk
     - eight scan chains, none crossing a clock domain

The word presented on ``us_data`` at the ``us_valid`` pulse that answers ADC sample ``n`` is the cancelled
sample ``n - L``, where L is the constant read from LATENCY. It is 0, and an underrun is counted, while
initialisation is not done, for the first L samples after the rx logic leaves reset, and when the output
queue holds no word written for sample ``n - L``. For the first NUM_PARTITIONS blocks after a restart the
block's cancelled samples are 0.

.. list-table:: Data port timing (from the rising edge of the port's clock)
   :header-rows: 1

   * - Ports
     - Requirement
   * - ``tx_sym``, ``tx_valid``
     - valid at most 3.3 ns after the edge
   * - ``adc_data``, ``adc_valid``
     - valid at most 5.7 ns after the edge
   * - ``us_data``, ``us_valid``
     - valid 4.7 ns before the next edge

APB
---

The block is an APB4 completer on pclk with a 12-bit byte address and 32-bit data.

- ``apb_pready`` is always 1, so every transfer takes exactly two cycles, the setup phase and the access phase.
- Read data and ``apb_pslverr`` are registered at the end of the setup phase and held until the end of the next
  setup phase. No path runs from an APB input to an APB output.
- A write takes effect at the end of its access phase. A read in the next transfer returns the new value.
- ``apb_paddr[1:0]`` and ``apb_pprot`` are ignored.
- ``apb_pstrb[0]`` and ``apb_pstrb[1]`` select the bytes of STEP, LEAK and DELTA. CTRL, STATUS and IRQ_EN are
  written only when ``apb_pstrb[0]`` is set. COEF_SEL ignores the strobes.
- Writes to read-only registers are ignored without an error.

A transfer is answered with ``apb_pslverr`` = 1, read data 0 and no effect when:

- its address is not in the register map (0x040 to 0xFFC),
- it writes COEF_SEL while a readback is in progress, while STATUS.INIT_DONE is 0, or with a partition number of
  NUM_PARTITIONS or more,
- its setup phase ends while the pclk logic is in reset (see Resets below).

.. list-table:: APB timing at the ports
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - valid at most 9.0 ns after the rising edge of pclk, held at least until that edge
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - valid at most 11.0 ns after the rising edge of pclk (9.0 ns before the next edge), held at least until
       that edge

Registers
---------

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Function
   * - 0x000
     - ID
     - RO
     - identification and partition count
   * - 0x004
     - CTRL
     - RW
     - enable, freeze, clear
   * - 0x008
     - STEP
     - RW
     - step size
   * - 0x00C
     - LEAK
     - RW
     - leakage
   * - 0x010
     - DELTA
     - RW
     - regularisation of the bin power
   * - 0x014
     - LATENCY
     - RO
     - latency of the cancelled samples
   * - 0x018
     - STATUS
     - W1C, RO
     - event flags, initialisation done
   * - 0x01C
     - SLIP_COUNT
     - RO
     - transmit slips
   * - 0x020
     - UNDERRUN_COUNT
     - RO
     - underruns
   * - 0x024
     - OVERRUN_COUNT
     - RO
     - overruns
   * - 0x028
     - BUSY_MAX
     - RC
     - longest block schedule since the last read
   * - 0x02C
     - COEF_SEL
     - RW
     - coefficient readback selection, a write starts a readback
   * - 0x030
     - COEF_STATUS
     - RO
     - readback done and busy
   * - 0x034
     - COEF_RE
     - RO
     - real part of the coefficient read back
   * - 0x038
     - COEF_IM
     - RO
     - imaginary part of the coefficient read back
   * - 0x03C
     - IRQ_EN
     - RW
     - interrupt enables of the STATUS flags

Bits that a table does not list read 0. The numerics chapter gives the arithmetic behind STEP, LEAK, DELTA,
ENABLE, FREEZE and CLEAR.

.. list-table:: ID (0x000)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - CODE
     - 31:16
     - RO
     - 0x4543
     - block code
   * - VERSION
     - 15:8
     - RO
     - 0x02
     - register map version (0x01 in release 1.0)
   * - PARTITIONS
     - 7:0
     - RO
     - NUM_PARTITIONS
     - partitions of 64 taps in this instance

.. list-table:: CTRL (0x004)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - ENABLE
     - 0
     - RW
     - 0
     - 1: u_usq gets the cancelled sample ``e``. 0: it gets the ADC sample, and the filter still adapts.
   * - FREEZE
     - 1
     - RW
     - 0
     - 1: coefficients are written back unchanged, with no constraint, leakage or gradient
   * - CLEAR
     - 2
     - W1S, RO
     - 0
     - Writing 1 requests a clear of every coefficient and of the bin power. The bit reads 1 from that write
       until the block that performs the clear has finished its bin pass. Writing 0 has no effect.

.. list-table:: STEP (0x008), LEAK (0x00C), DELTA (0x010)
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - STEP
     - 15:0
     - RW
     - 0x4000
     - step size ``mu = STEP / 2^16``, unsigned. 0 stops adaptation but not leakage.
   * - LEAK
     - 15:0
     - RW
     - 0x0000
     - leakage per block ``LEAK / 2^24``, unsigned
   * - DELTA
     - 15:0
     - RW
     - 0x0010
     - added to the bin power before the reciprocal, unsigned, in units of the bin power

.. list-table:: LATENCY (0x014)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - LATENCY
     - 7:0
     - RO
     - L
     - constant latency ``L`` from an ADC sample to its cancelled sample, in sample periods (at most 128)

.. list-table:: STATUS (0x018)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - SLIP
     - 0
     - W1C
     - 0
     - a transmit slip was applied (the captured transmit pointer moved by 63 or 65)
   * - UNDERRUN
     - 1
     - W1C
     - 0
     - the rx side presented 0 for a sample (tag mismatch, initialisation not done, or fewer than ``L``
       samples since the rx side left reset)
   * - OVERRUN
     - 2
     - W1C
     - 0
     - the rx side refused an ADC sample that came fewer than 12 rx_clk cycles after the last sample taken. A
       refused pulse does not restart the count, and the refusals between two samples taken are one event
   * - RESTART
     - 3
     - W1C
     - 0
     - the sequencer restarted the block stream (the ADC pointer stepped by other than +1)
   * - INIT_DONE
     - 8
     - RO
     - 0
     - the sym side has finished its initialisation after reset

Writing 1 to SLIP, UNDERRUN or OVERRUN also clears its counter. An event in the same cycle as the clear sets
the flag again and leaves the counter at 1. A flag and its counter show an event at most one cycle of the
event's clock and four pclk cycles after the edge that raises it. The second of two overrun events two rx_clk
cycles apart takes two rx_clk cycles more, because the overrun crossing into pclk spaces its events four
rx_clk cycles apart.

.. list-table:: SLIP_COUNT (0x01C), UNDERRUN_COUNT (0x020), OVERRUN_COUNT (0x024)
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - SLIP_COUNT, UNDERRUN_COUNT, OVERRUN_COUNT
     - 15:0
     - RO
     - 0
     - events since the flag was last cleared, holding at 65,535

.. list-table:: BUSY_MAX (0x028)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - BUSY_MAX
     - 10:0
     - RC
     - 0
     - the most sym_clk cycles that one block's passes took since the last read of this register

.. list-table:: COEF_SEL (0x02C)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - BIN
     - 5:0
     - RW
     - 0
     - bin ``k`` (0 to 63); bin 0 returns DC in COEF_RE and Nyquist in COEF_IM
   * - PARTITION
     - 9:8
     - RW
     - 0
     - partition ``p``, below NUM_PARTITIONS

A write starts a readback of ``W_p[k]``. The four readback registers (COEF_SEL, COEF_STATUS, COEF_RE and
COEF_IM) are cleared by a sym reset and kept over an APB reset.

.. list-table:: COEF_STATUS (0x030)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - DONE
     - 0
     - RO
     - 0
     - COEF_RE and COEF_IM hold the coefficient that the last COEF_SEL write selected
   * - BUSY
     - 1
     - RO
     - 0
     - a readback is in progress, and COEF_SEL writes are refused. BUSY can still read 1 for up to four pclk
       cycles after DONE rises, and COEF_SEL writes are refused until it falls

.. list-table:: COEF_RE (0x034), COEF_IM (0x038)
   :header-rows: 1

   * - Register
     - Bits
     - Access
     - Reset
     - Meaning
   * - COEF_RE, COEF_IM
     - 31:0
     - RO
     - 0
     - real or imaginary part of the coefficient, 24 bits two's complement, sign-extended to 32 bits

A readback is used as follows: write COEF_SEL, poll COEF_STATUS until DONE is 1, then read COEF_RE and COEF_IM.
It takes about 3 pclk cycles and 2 sym_clk cycles on the way out and 2 of each on the way back, plus the wait for
a cycle in which u_coef is free, which is at most one bin pass.

.. list-table:: IRQ_EN (0x03C)
   :header-rows: 1

   * - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - SLIP
     - 0
     - RW
     - 0
     - 1: STATUS.SLIP requests an interrupt
   * - UNDERRUN
     - 1
     - RW
     - 0
     - 1: STATUS.UNDERRUN requests an interrupt
   * - OVERRUN
     - 2
     - RW
     - 0
     - 1: STATUS.OVERRUN requests an interrupt
   * - RESTART
     - 3
     - RW
     - 0
     - 1: STATUS.RESTART requests an interrupt

IRQ_EN is written only when ``apb_pstrb[0]`` is set, and bits 31:4 read 0. Its reset is ``pclk_rst_n`` alone.

Interrupt
---------

``apb_irq`` is a level from a register in pclk. At every rising edge of pclk it takes the OR over bits 3:0 of
STATUS AND IRQ_EN, as both stood before that edge, and it changes only after a rising edge of pclk.

- It rises on the pclk edge after the one that sets an enabled flag, and on the edge after the end of the
  access phase of an IRQ_EN write that enables a flag that is set.
- It falls on the edge after the end of the access phase of the W1C that clears the last enabled flag that
  is set, or of the IRQ_EN write that disables it.
- An event and the W1C of its flag in one cycle leave the flag set (see Concurrent requests), so
  ``apb_irq`` stays high.
- Reads change nothing.

A handler reads STATUS, serves the flags that it finds set, and writes them back to STATUS to clear them.
``apb_irq`` falls one pclk cycle after the end of that write's access phase, so a handler that returns at once
can still see it high for that cycle.

Blocks in the sample stream
---------------------------

The rx side counts the ADC samples that it takes. ``rx_rst_n`` is synchronized, so the rx logic leaves reset on
the second rising edge of rx_clk after the port rises, and the first sample that it can take is one whose
``adc_valid`` is high at the third rising edge. Block ``k`` holds the samples ``64 k`` to ``64 k + 63`` that the
rx side has taken since its reset ended. A sample given before that third edge, or refused as an overrun, is not
counted, so an overrun moves every later block boundary by one sample. A sym or pclk reset alone leaves the count
and the boundaries where they were.

A block starts in sym_clk once the rx side's count, seen through the write pointer's synchronizer, reaches a
multiple of 64, and the datapath then requests the configuration snapshot. No block starts while the sym side
initialises after its reset, and the schedule chapter (Block start) gives the first block after that.

Configuration snapshot
----------------------

The snapshot takes ENABLE, FREEZE, STEP, LEAK, DELTA and a pending CLEAR at the pclk edge on which the
synchronized snapshot request is first seen. The request is raised at every block start and after a sym reset.
The datapath keeps the snapshot for the whole block.

The snapshot edge follows the rising rx_clk edge that takes a block's last sample by two rx_clk cycles (the
input register and the write pointer), five to six sym_clk cycles (the pointer's synchronizer, the block start
and the request) and two to three pclk cycles (the request's synchronizer). A write whose access phase ends
before the snapshot edge is carried by that snapshot, and one that ends on it or later by the next block's.

.. list-table:: Snapshot window after the edge that takes a block's last sample
   :header-rows: 1

   * - Grade
     - sym_clk, rx_clk
     - Earliest snapshot edge
     - Latest snapshot edge
   * - standard
     - 8.333 ns, 10.416 ns
     - 102.5 ns
     - 130.8 ns
   * - fast
     - 7.576 ns, 9.470 ns
     - 96.8 ns
     - 124.4 ns

The bounds are ``2 Trx + 5 Tsym + 2 Tpclk`` and ``2 Trx + 6 Tsym + 3 Tpclk`` with pclk at 20 ns, before clock
insertion delays. A write that ends inside the window can be taken by either block. Software that needs to know
which block takes a write keeps it at least one sample period away from the window.

Concurrent requests
-------------------

.. list-table:: Outcome where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write near a block start
     - A write whose access phase ends before the snapshot edge is used from this block on, a later one from
       the next block. For a write inside the snapshot window (see Configuration snapshot) software cannot
       know which of the two applies.
   * - Several fields written across a block start
     - Each register is taken as it stands at the snapshot, so a block can use a new STEP with an old LEAK. To
       change several fields together, set FREEZE first and clear it after the last write.
   * - FREEZE, CLEAR, STEP, LEAK, DELTA or ENABLE changed during a block
     - The running block finishes with its snapshot. The change applies from the next block start.
   * - CLEAR written
     - Exactly one snapshot carries the clear, the first after the write. Writes before one snapshot request
       one clear. A write after that snapshot, while CTRL.CLEAR still reads 1, requests one more, carried by the
       next snapshot.
   * - Readback of a coefficient that the bin pass is updating
     - The word is read from u_coef in a cycle that the bin pass does not use, so it is the value before or
       after this block's update, never a mix. Both parts come from one word. With FREEZE set the value is
       stable.
   * - Readback while a clear runs
     - The value before the clear or zero.
   * - COEF_SEL written during a readback
     - Refused with PSLVERR. The readback in progress completes.
   * - Two events of one kind close together
     - Every event that the datapath gives is counted. It gives at most one slip or restart a block and one
       underrun a sample taken. Two overrun events can come two rx_clk cycles apart (a refusal, a sample
       taken and a refusal), and no three come within 14 rx_clk cycles.
   * - BUSY_MAX read as a block reports
     - The new figure is kept for the next read.
   * - Event and W1C of its flag in one cycle
     - Flag 1, counter 1. With the flag enabled, ``apb_irq`` stays high.
   * - IRQ_EN written while an event sets an enabled flag
     - ``apb_irq`` follows the flags and enables one cycle later, whichever order they change in.

Resets
------

.. list-table:: A reset of one domain
   :header-rows: 1

   * - Reset
     - Outcome at the registers
   * - ``pclk_rst_n``
     - ``apb_irq`` falls at once, and IRQ_EN reads 0. Every register returns to its reset value at once, except STATUS.INIT_DONE and the readback registers
       (COEF_SEL, COEF_STATUS, COEF_RE, COEF_IM), which take the sym reset. A transfer whose setup phase ends while
       the pclk logic is in reset is answered with PSLVERR and has no effect. The reset ends two or three pclk
       edges after the port rises, so the first transfer served is the one whose setup phase ends on the third or
       fourth rising edge after that. The datapath keeps its snapshot until the next block start, which takes
       the reset values (ENABLE 0). A snapshot whose edge comes less than one pclk cycle before the reset also
       takes the reset values. A readback in progress completes during or after the reset, with BUSY 1 until it
       does, and its result then appears with DONE 1. Events that arrive during the reset are not counted.
   * - ``sym_rst_n``
     - ``apb_irq`` and IRQ_EN are kept. INIT_DONE reads 0 at once. A readback in progress is cancelled: within
       three pclk cycles BUSY and DONE read 0 and COEF_SEL, COEF_RE and COEF_IM read 0, so the readback must be
       started again once INIT_DONE is 1. A clear that no block has performed yet, or one written during the reset, is performed by the first block after initialisation, and CTRL.CLEAR reads 1 until that block's bin pass ends. Flags and counters
       keep their values, and sym events in flight can be lost. After the reset the datapath takes a snapshot of
       the registers as they stand.
   * - ``rx_rst_n``
     - ``apb_irq`` and IRQ_EN are kept. Underrun and overrun events in flight can be lost. Flags and counters keep
       their values.

In test mode the reset synchronizers are bypassed and each reset port acts on its registers directly.

In test mode ``apb_irq`` carries no request. When test mode ends every register holds shifted data and the
SRAMs hold what the captures wrote, so the test exit sequence ends with ``sym_rst_n``, ``rx_rst_n`` and
``pclk_rst_n`` each low for at least 80 ns with the functional clocks running. The chip ignores ``apb_irq``
from the rise of ``test_mode`` until those resets have ended (see the test-control note).

Release 1.0
-----------

Release 1.0 has no ``apb_irq`` port and no IRQ_EN register. Its ID.VERSION reads 0x01 and its unmapped range is
0x03C to 0xFFC, so a transfer to 0x03C is answered with PSLVERR. Software that serves the block by polling
STATUS works with both releases. Its pclk scan chain is five flip-flops shorter.
