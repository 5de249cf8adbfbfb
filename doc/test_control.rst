Test control
============

dragonera_ec has three clock controllers at the roots of its clock trees. ``u_occ_sym`` and
``u_occ_rx`` drive the sym_clk and rx_clk trees and give an at-speed capture of exactly two
functional pulses. ``u_pclk_tm`` drives the pclk tree and uses scan_clk for both shift and capture.
The controllers' own flip-flops are not on the scan chains, and they have no reset, so a reset port
that the tester pulses never disturbs a capture.

The block is released at two speed grades, 120 MHz and 132 MHz, with one layout. The test sequence is
the same at both. Only the functional clocks that the tester gives, and so the capture pulses, follow the
grade under test.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - 1 for the whole test. It selects the test clocks and bypasses the three reset
       synchronizers, so the reset ports act directly on the registers.
   * - ``scan_en``
     - 1 while shifting, 0 for a capture. Its falling edge triggers the at-speed capture.
   * - ``scan_clk``
     - Shift clock, 40 ns period (25 MHz), 50% duty cycle. Also the capture clock of the pclk
       logic.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains, each inside one clock domain.
   * - ``sym_clk``, ``rx_clk``
     - Must run at the functional periods of the grade under test throughout a test, because they time
       the capture (Speed grades, below).
   * - ``pclk``
     - May run or stop in test mode. It is not used there.
   * - ``apb_*`` inputs
     - Set before ``scan_en`` falls and held until it rises again, so that the pclk logic captures a constant
       value.
   * - ``sym_rst_n``, ``rx_rst_n``, ``pclk_rst_n``
     - Held high while ``scan_en`` is low. A pattern that tests a reset changes the port only while
       ``scan_en`` is high and ``scan_clk`` is held low, when no tree has a clock edge.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - sym and rx trees
     - pclk tree
   * - Functional
     - 0
     - 0
     - sym_clk, rx_clk
     - pclk
   * - Shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - Capture
     - 1
     - 0
     - two pulses of sym_clk, rx_clk
     - one scan_clk pulse

Each controller's output is the OR of two library clock gates, one on the functional clock and one
on scan_clk. In u_occ_sym and u_occ_rx the scan_clk gate is open only while both test_mode and
scan_en are high, and the functional gate is open while test_mode, seen through a two-flop
synchronizer, is low, or during the capture window. The capture window follows scan_en through a
two-flop synchronizer and three more flip-flops, and opens for exactly two cycles of the functional
clock, one cycle after the synchronizer shows scan_en low. In u_pclk_tm the scan_clk gate follows
test_mode alone. Every gate is latch based, so an enable that changes at any time only starts or
ends a whole pulse.

Speed grades
------------

The tester runs sym_clk and rx_clk at the grade's periods, and scan_clk at 40 ns at both grades. Each
controller then releases its two capture pulses one functional period apart, so a pattern set that
passes at the fast grade has tested the captured paths at 7.576 ns (sym_clk) and 9.470 ns (rx_clk).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - sym_clk period T
     - 8.333 ns (120 MHz)
     - 7.576 ns (132 MHz)
   * - rx_clk period
     - 10.416 ns (96 MHz)
     - 9.470 ns (105.6 MHz)
   * - scan_clk period
     - 40 ns
     - 40 ns
   * - ``set_max_delay`` bound (below)
     - 7.0 ns
     - 6.3 ns
   * - scan_en budget in capture, 3T
     - 25.0 ns
     - 22.7 ns
   * - First capture pulse after scan_en falls, at least 3 periods (sym_clk, rx_clk)
     - 25.0 ns, 31.2 ns
     - 22.7 ns, 28.4 ns
   * - Last capture pulse ends after scan_en falls, at most 6.5 periods (sym_clk, rx_clk)
     - 54.2 ns, 67.7 ns
     - 49.2 ns, 61.6 ns

The constraints carry one bound for every path that has no clock relation, in the modes below. It is
about the sym_clk period less skew and OCV, because the u_usq pointer can change once every sym_clk
cycle, and no hold is checked on these paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Paths bounded by ``set_max_delay``
   * - Functional
     - crossings between sym_clk, rx_clk and pclk, the reset ports, ``scan_in`` and ``scan_out``
   * - Shift
     - the reset ports, the functional and APB inputs and outputs
   * - Capture
     - crossings between sym_clk, rx_clk and scan_clk, the reset ports, ``scan_in`` and ``scan_out``, the
       APB inputs and outputs

In shift and capture the reset ports bypass their synchronizers and reach every register of their domain.
Their recovery at the grade's bound is read on the placed layout by ``make report-resets``, one of the own
checks that run at both grades.

The capture masks and the chains do not depend on the grade, because the constraints of the two grades
differ only in the periods and the bound.

Entering and leaving test mode
------------------------------

#. With ``scan_en`` and ``scan_clk`` low, raise ``test_mode``.
#. Hold ``scan_clk`` low for three cycles (120 ns). The functional gates close within three cycles
   of their own clocks, which is 60 ns for pclk.
#. Raise ``scan_en`` while ``scan_clk`` is low, and start shifting.

To leave test mode:

#. Lower ``scan_en`` and then ``test_mode`` while ``scan_clk`` is low, and hold ``scan_clk`` low. Each
   tree returns to its functional clock within three cycles of that clock.
#. Hold ``sym_rst_n``, ``rx_rst_n`` and ``pclk_rst_n`` each low for at least 80 ns, with the functional
   clocks running.

The registers keep the last shifted data when test mode ends, in every domain. u_seq's initialisation-done
flag and the second stage of each reset synchronizer are on the chains, and the SRAMs are written during
captures, so without the three resets STATUS.INIT_DONE can read 1 from a datapath that never initialised,
and u_usq words whose tags match are sent as cancelled samples. The interrupt register and IRQ_EN are on the
pclk chain, so a last load can also leave an enabled flag set and ``apb_irq`` high. The chip must ignore
``apb_irq`` from the rise of ``test_mode`` until those resets have ended.

Shift timing
------------

The tester's timing is given against the mean arrival of scan_clk at the chains' registers, as every port
budget of the block is. On the signed-off layout that arrival lies about 2.0 ns after the rising edge at the
scan_clk port (the shift insertion in the integration notes). An input that changed just after the edge
could otherwise be taken by the same edge at the chain's first flop, so the tester keeps its own timing away
from it:

.. list-table::
   :header-rows: 1

   * - Port
     - Tester timing, against the mean scan_clk arrival
     - At the scan_clk port, about
   * - ``scan_in[7:0]``
     - Changes 13 to 23 ns after it
     - 15 to 25 ns after the rising edge
   * - ``scan_out[7:0]``
     - Strobed 7 to 3 ns before the next one
     - 35 to 39 ns after the rising edge
   * - ``scan_en``
     - Held by case analysis, measured on its own (below)
     - Changes only while scan_clk is low, at least 5 ns before the next rising edge

The shift constraints carry these figures as input and output delays, so the timer checks setup and hold of
the scan ports at both corners, with the tree's insertion to each chain's end. In the other modes the scan
ports carry no data and have only the grade's bound of an asynchronous port.

scan_en reaches about 6,500 pins through a buffer tree of its own: the SCE pins of the scan flops and of the
121 register clock gates, the SRAMs' MEN pins and the scan_clk gates of u_occ_sym and u_occ_rx. Every
mode holds it constant by case analysis, so sign-off never sees it switch. ``make check-scan-en`` times its
network alone on the final layout instead, on both sides of the window in the table above, and fails if
either side is short at any pin.

The setup side is timed at the slow corner against an ideal capture edge. The arrival at each pin, with that
pin's setup time, must fit both budgets of the test sequence:

- shift, 5.0 ns: scan_en rises by 155 ns, before the first shift edge of the next pattern at 160 ns, and
  falls by 35 ns, before the edge at 40 ns that the scan_clk gates of u_occ_sym and u_occ_rx must not pass;
- capture, 3T of the grade's sym_clk period (Speed grades): the first sym_clk capture pulse comes at least 3T
  after scan_en falls (Capture sequence).

Both budgets are taken at the port, so the tree's insertion at the sink adds margin that the setup side does
not count.

The hold side is timed in the shift and capture constraints, with the trees' insertion, the 5% derates and
the 50 ps hold uncertainty, at the slow and at the fast corner, each corner in a session of its own. The
earliest fall of scan_en, at 20 ns, must reach every pin after the last shift edge has arrived there at its
latest and the pin's hold time has passed. The earliest rise, at 140 ns, is held in the same way against the
pclk capture edge at 120 ns, at the 289 registers of the pclk tree. The controllers' trigger synchronizers
take scan_en with no timing relation to scan_clk and are left out, as are the sym and rx registers during
the rise, since their last capture pulse is over by 103 ns (Capture sequence).

.. list-table:: check-scan-en on release 4.1's final layouts (run 37), with the nominal extraction
   :header-rows: 1

   * - Outline
     - Worst arrival with setup, slow corner
     - Fall hold margin, slow and fast corner
     - Rise hold margin, slow and fast corner
   * - Released
     - 3.105 ns
     - 18.372 ns, 19.246 ns
     - 18.830 ns, 19.444 ns
   * - Compact
     - 2.761 ns
     - 18.318 ns, 19.225 ns
     - 18.703 ns, 19.397 ns

The figures are the same at both grades, because the arrivals and scan_clk's edges do not depend on the
functional periods. The worst setup arrival lies at an SRAM's MEN pin, and the worst hold margins at the SCE
pins of a datapath register (fall) and of an APB register (rise).

Capture sequence
----------------

Cycles are counted in scan_clk periods from the last shift edge, which is the rising edge of cycle
0 at 0 ns.

.. list-table::
   :header-rows: 1

   * - Cycle
     - scan_clk
     - scan_en
     - Effect
   * - 0
     - Last shift pulse
     - Falls while scan_clk is low, 20 to 35 ns (Shift timing)
     - The scan_clk gates of u_occ_sym and u_occ_rx close. Where the last shift pulse is still high at
       a gate when scan_en arrives, the gate's latch lets it finish at full width.
   * - 1, 2
     - Held low
     - Low
     - Each of u_occ_sym and u_occ_rx gives two functional pulses, one functional period apart.
   * - 3
     - One pulse, rising at 120 ns
     - Low, then rises while scan_clk is low, 140 to 155 ns
     - The pclk logic captures on this edge.
   * - 4
     - Pulse
     - High
     - First shift edge of the next pattern.

The timing of the functional pulses follows from the synchronizer. With scan_en falling at time t,
the first sampling edge lies within one period T of t, one more period may be lost to
metastability, and the window then passes the third and fourth edges after the synchronizer output
falls. So the first capture pulse rises at least 3T after t, and the last capture pulse falls at most 6.5T
after t (Speed grades gives both at each grade). Since t lies between 20 and 35 ns, the first sym_clk capture
pulse rises at least 3T after the last shift pulse has ended at the port (25.0 ns at the standard grade and
22.7 ns at the fast grade), and every functional pulse is over by 103 ns at the standard grade and by 97 ns at
the fast grade, before the pclk capture edge at 120 ns.

Every pulse on a tree is a whole pulse of its source clock: high for half of the functional period
during capture and for 20 ns during shift.

Crossings during capture
------------------------

The three domains capture on unrelated edges, so a register that receives data from another domain
(the first stage of every synchronizer, and the handshake data registers behind them) captures an
unknown value. Such registers must be masked in the capture compare. Paths between domains have no
synchronous check in the capture constraints for the same reason, only the grade's bound that they
also have in functional mode.

The APB inputs and the reset ports have no clock in capture, because the pclk logic runs on
scan_clk and the reset synchronizers are bypassed. They are static instead: the tester holds them,
as the test ports table says, from before ``scan_en`` falls until after it rises, so every capture
sees a constant value on them.

Scan chains
-----------

Each chain stays inside one clock domain and shifts on scan_clk. ``make handoff`` writes the full order of
every chain, from the register next to ``scan_in`` to the one that drives ``scan_out``, into
``dragonera_ec_scan_chains.csv``. The registers at the ends follow from the placement, so the table below
holds for release 3.0's layout (run 22, read from its final netlist) only. The lengths are the same as in release 2.1.
Every register clock gate's test enable is on ``scan_en``, so while the chains shift every gate is open and
every register on a chain is clocked. The gates' latches are not on the chains.

The 140 spare flops, two in each spare group (integration notes, Spare cells), are on their domain's chains
like any other register: 122 on the sym chains, 10 on the rx chain and 8 on the pclk chain. Their SCE is on
``scan_en``, and in capture they load their tied-low D, so they need no mask. A spare flop that a
metal-only change takes into use keeps its place on its chain, and only the masks need to be derived again.

.. list-table::
   :header-rows: 1

   * - Chain
     - Capture clock
     - Length
     - First register (next to scan_in)
     - Last register (drives scan_out)
   * - 0
     - sym_clk
     - 999
     - ``u_dec.term[4][12]``
     - ``u_bin.u_datapath.u_gradient.u_mul1.partial_high[25]``
   * - 1
     - sym_clk
     - 999
     - ``u_dec.delay_high[1][11]``
     - ``u_bin.u_datapath.u_square_mul.partial_high[19]``
   * - 2
     - sym_clk
     - 999
     - ``u_seq.u_init.bank_count[3]``
     - ``u_bin.u_datapath.u_leak_mul.partial_low[12]``
   * - 3
     - sym_clk
     - 999
     - ``u_tf.dec_word_a[0][0]``
     - ``u_bin.coef_q[11]``
   * - 4
     - sym_clk
     - 999
     - ``u_tf.g_stage[0].g_control.slot_twiddle[1][4]``
     - ``u_seq.snap_delta_q[8]``
   * - 5
     - sym_clk
     - 999
     - ``u_tf.g_unit[1].u_butterfly.s3_p_im[14]``
     - ``u_spare_sym_54.u_flop1``
   * - 6
     - rx_clk
     - 91
     - ``u_spare_rx_00.u_flop0``
     - ``u_rx_reset_sync.u_sync.g_bit[0].u_second``
   * - 7
     - scan_clk (pclk logic)
     - 289
     - ``u_spare_pclk_00.u_flop0``
     - ``u_apb.prdata_q[28]``

The first stage of every synchronizer and the controllers' own flops are not on the chains. No chain ends
on a synchronizer's first stage.

Capture masks
-------------

``make handoff`` also writes ``dragonera_ec_capture_masks.csv``, the registers whose captured value is unknown
after a capture and must be masked when the tester compares the unloaded chains. It is found by tracing each
register's data input back to its sources on the final netlist, with the capture constraints. A register
behind a clock gate captures only while the gate's enable is high, so its gate's enable is traced as well. On
release 2.1's layout (run 19) it lists 1,104 of the 6,374 registers on the chains (release 2.0: 1,105 of
6,234, run 16; release 1.1: 1,040 of 6,292, run 13). The list of release 3.0's layout comes with its hand-off.
By reason, on release 2.1's layout:

.. list-table::
   :header-rows: 1

   * - Reason
     - Registers
   * - Loads an SRAM output (the SRAMs are not on the chains, so their outputs are unknown)
     - 284
   * - Loads a register of another clock domain
     - 118
   * - Loads a register that is not on a chain (a synchronizer's first stage)
     - 29
   * - Loads one of the above on the second capture pulse of sym_clk or rx_clk
     - 673

The pattern generator should take the list as it stands: each row gives the chain and position of the
register, so the mask is applied to the bit that leaves ``scan_out`` at that position of the unload. The
list is conservative, because it treats every register behind an unknown source as unknown on the second
pulse, whatever the logic between them.

Verification
------------

``tests/unit/occ/run.sh`` simulates the three controllers with the kit's cell models through functional mode,
600 patterns of shift, capture and shift, and functional mode again. The scan_en falling edge moves over cycle
0 from 2 ns after the last shift edge to its end, a wider range than the capture sequence allows, and, as the
functional clocks drift against scan_clk, over every phase of sym_clk and rx_clk. For each pattern and each
controller the testbench counts the capture pulses (exactly two for sym and rx, one for pclk), checks that the
two functional pulses are one period apart, and checks that every shift pulse reaches the tree. Over the whole
run it checks that no high or low phase on any tree is narrower than half of that controller's functional
period, and that all 64 combinations of eight scan_clk phases and eight functional phases were reached.

The checks were seen to fail on faulty controllers. With the capture window opened one cycle earlier, a
sym_clk pulse merged with the last shift pulse (a low phase of 0.074 ns), and an rx_clk low phase shrank to
3.0 ns. With the scan_clk gate enabled by test_mode alone, every pattern failed its pulse count. The script
repeats both faults on every run.

``tests/unit/occ/run_netlist.sh`` runs the same testbench on a netlist of the whole block, by default the
synthesized one, with the tree clocks taken at the output of each controller's OR cell. The reset ports are
held low, so only the controllers and the trees move, and every flop starts unknown. It passed on the
synthesized netlist, on the placed netlist with scan chains (global placement) and on the routed netlist, with
600 patterns at each controller and no pulse narrower than half a functional period. The periods are
parameters of the testbench, and ``make check-controllers`` runs the final netlist at the periods of each
grade, so the fast grade's pulses are checked at 7.576 and 9.470 ns.

The top-level testbench's ``scan`` run drives the whole block through test mode at RTL: 129 patterns of
shift, capture and shift, with the scan_en fall moved over every eighth of cycle 0, of sym_clk and of rx_clk.
It counts the tree edges through registers that keep their function at the ports, and is described in the
verification note. It passes at both grades' periods on the RTL and on the synthesized and final netlists
(run 22).
