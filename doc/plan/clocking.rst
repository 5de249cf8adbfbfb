Clocks, resets and test modes
=============================

The block has three functional clocks and one test clock. Every register of a domain runs on the tree clock
that its controller gives, and the controllers sit at the roots of the trees.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Controller
     - Tree clock
   * - ``sym_clk``
     - 8.333 ns
     - transmit PLL
     - ``u_occ_sym`` (``ec_occ``)
     - ``sym_clk_tree``
   * - ``rx_clk``
     - 10.416 ns
     - upstream phase interpolator, asynchronous
     - ``u_occ_rx`` (``ec_occ``)
     - ``rx_clk_tree``
   * - ``pclk``
     - 20 ns
     - APB, asynchronous
     - ``u_pclk_tm`` (``ec_pclk_tm``)
     - ``pclk_tree``
   * - ``scan_clk``
     - 40 ns
     - test pads
     - all three
     - none of its own

Controllers
-----------

Each controller is the OR (``ec_clock_or``) of two latch-based library clock gates (``ec_clock_gate``, on
``sg13g2_slgcp_1``), one on the functional clock and one on scan_clk. A gate's latch is open while its clock is
low, so an enable that changes at any time starts or ends a whole pulse, never part of one. At most one gate
of a controller is open in any mode, and the OR then passes that clock unchanged.

In ``u_occ_sym`` and ``u_occ_rx``:

- The scan_clk gate is enabled by ``test_mode & scan_en``. Scan_clk therefore reaches the tree only while the
  chains shift, and the tester can pulse scan_clk during a capture to clock the pclk logic without clocking sym
  or rx registers. Without that pulse the pclk logic would get no capture edge, because scan_clk is otherwise
  held low around the capture.
- ``test_mode`` is synchronized into the functional clock by two flops. The functional gate is open while the
  synchronized value is low, so the switch follows test_mode alone, which is static during a test.
- ``scan_en`` is synchronized by two flops and delayed by three more. The capture window is open for the two
  cycles that start one cycle after the synchronized scan_en falls, so the functional gate passes exactly two
  rising edges, one functional period apart. The spare cycle keeps the first pulse at least three periods
  (25.0 ns for sym_clk) after scan_en falls, later than the end of a shift pulse that was still high at that
  moment.

``u_pclk_tm`` has no capture window. Its scan_clk gate is enabled by test_mode, so the pclk logic shifts on
scan_clk and captures on the one scan_clk pulse that the tester gives while scan_en is low. Its functional gate
follows test_mode through a two-flop synchronizer on pclk.

The controllers' flops (seven in each ``ec_occ``, two in ``ec_pclk_tm``) have no reset. Their inputs are static during a test, so they settle
within five cycles of their own clock, and a reset port that a pattern pulses cannot cut a capture short. They
stay off the scan chains. Their timing in scan_clk cycles, the tester's sequence and the pulse test are in the
test-control note.

Modes
-----

.. list-table:: Modes and the clocks that reach the registers
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - sym and rx registers
     - pclk registers
     - Gates held closed by case analysis
   * - ``func``
     - 0, 0
     - sym_clk, rx_clk
     - pclk
     - scan_clk gate of all three controllers
   * - ``shift``
     - 1, 1
     - scan_clk
     - scan_clk
     - functional gate of all three controllers
   * - ``capture``
     - 1, 0
     - two pulses of sym_clk and of rx_clk
     - one scan_clk pulse
     - scan_clk gate of u_occ_sym and u_occ_rx, functional gate of u_pclk_tm

All four clocks are defined in every mode, because the controllers' own flops keep running on the functional
clocks. An idle clock is stopped by a case analysis of 0 on the ``GATE`` pin of its gate cell, never at its port,
so those flops stay timed.

Resets
------

Each domain has a reset synchronizer (``ec_reset_sync``): the port asserts the reset at once and two flops on
the tree clock release it. In test mode a library multiplexer passes the port straight to the registers, so
the tester controls every reset. The synchronized resets are ``sym_rst_sync_n``, ``rx_rst_sync_n`` and
``pclk_rst_sync_n``.

The sym and rx resets reach u_apb through a second reset synchronizer on the pclk tree (``u_sym_reset_pclk``
and ``u_rx_reset_pclk``, outputs ``sym_rst_pclk_n`` and ``rx_rst_pclk_n``), which asserts as soon as the source
domain's reset does and releases two pclk edges later. In test mode it is bypassed like the others.

A register that captures from a register which another reset clears at once can take a value torn between the
old one and the reset value. u_apb keeps every such capture whole:

- The sym, rx and APB resets are also sampled as levels by flops with no reset (``sym_level``,
  ``sym_running_pclk``, ``rx_level``, ``rx_running_pclk``, ``apb_level``). A reader takes a sampled level one
  cycle after the flop that caught the reset edge, which has that cycle to settle.
- The snapshot stages the registers on the snapshot edge into a copy that only the sym reset clears. Two edges
  later the bundle takes the staged copy if ``apb_level`` is high, or the reset values if an APB reset came in
  between, and the acknowledge rises with the bundle. The sym side takes the bundle 91 to 114 ns after its
  request at 132 MHz, long before the bin pass that uses it.
- A COEF_SEL write is staged from the bus, and one flop records whether the write was taken. The request, the
  selection and DONE's clear commit together on the next edge.
- The readback registers and the receiving flops of each status event take no reset. The sampled sym level
  clears the readback registers on a pclk edge, so a read never meets them halfway through a clear. An event
  is passed only while both samples of its source's reset level are high, which hides a toggle that the
  source's reset cleared, so a flag, a counter, BUSY_MAX or the clear-in-progress flag takes one whole event
  or none.
- The snapshot edge reaches the CLEAR flags through one flop (``clear_take``), so that the pending and
  in-progress flags change together. While the sampled sym level is low a clear that is in progress or just
  taken returns to pending, so the first block after initialisation performs it.

``make check-reset-crossings`` lists every such capture in the RTL, with test mode off, and fails unless each
is covered by a reasoned entry of ``scripts/reset_crossings.toml``.

A reset port must stay low for at least four pclk cycles (80 ns). The other domains see a reset as a level
through two flops of their own clock, which takes at most three cycles of the slowest of them (pclk).

Insertion delay and skew
------------------------

The specification allows 2.7 ns from each clock port through its controller to every sink, and 0.6 ns of skew
per domain in every mode. The delays below are for the slow corner, rising edge, from the kit's Liberty with
the SRAMs' clock pins as loads. The controller figure was measured on the gate and OR cells with a root buffer
as load. The tree figure is an estimate until the first clock tree is built.

.. list-table:: sym_clk insertion budget
   :header-rows: 1

   * - Stage
     - Delay
   * - port buffer and 0.6 mm of wire from the south edge to u_occ_sym at the die centre
     - 0.5 ns
   * - controller: gate 0.12 ns, OR 0.15 ns
     - 0.3 ns
   * - tree to about 5,000 flops and 14 macro clock pins, five levels at a fanout of 8 over 1.9 mm
     - 1.4 ns
   * - total
     - 2.2 ns
   * - margin to 2.7 ns
     - 0.5 ns

The rx_clk and pclk trees are smaller (a few hundred flops and two macro clock pins for rx_clk), and their
controllers sit next to their ports. In shift mode scan_clk travels from the south edge to each controller, up
to 1.3 mm to u_pclk_tm at the north edge, which adds about 0.8 ns to the small pclk tree and stays inside
2.7 ns.

Every gate of a domain is at its root, so the tree has no gated branch to balance against a free one. Skew
comes from the tree alone. With 5% OCV on 2.2 ns the early and late arrivals differ by about 0.2 ns, so the
tree is built to 0.3 ns of skew, which leaves 0.1 ns of the 0.6 ns limit for extraction.

On the release layout (run 11) the largest insertion is 2.137 ns (sym tree, scan_clk in shift) and the
largest skew 0.535 ns (sym tree). The tree builder holds skew to 0.45 ns before routing, which is more than
the 0.3 ns above. The insertion came down from 2.668 ns once the trees were routed on Metal4 and Metal5
with up to 600 um between tree cells, where they had used 13 levels of buffers on the lower layers.

In shift mode the three trees run on scan_clk with different insertion delays, so the functional paths
between domains can see several tenths of a nanosecond of skew. At 40 ns they have ample setup, and their hold is repaired
like any other path of that mode.

Constraints
-----------

There is one SDC per mode in ``constraints/``, and each sources the shared parts.

.. list-table:: Constraint files
   :header-rows: 1

   * - File
     - Contents
   * - ``clocks.sdc``
     - the four clocks, hold uncertainty, 5% early and late derates on cells and nets, port drivers
       (``sg13g2_buf_4``, clock ports too) and 20 fF output loads
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the mode's case analysis, setup uncertainty and stopped gates per clock, its ports and crossings
   * - ``datapath_io.sdc``
     - transmit, ADC and cancelled-sample budgets (func and capture)
   * - ``test_io.sdc``
     - scan chain ports
   * - ``resets.sdc``
     - reset ports
   * - ``crossings.sdc``
     - the bound on one crossing

.. list-table:: Setup uncertainty by mode (hold 0.05 ns everywhere)
   :header-rows: 1

   * - Clock
     - func
     - shift
     - capture
   * - sym_clk
     - 0.25 ns
     - 0.31 ns
     - 0.25 ns
   * - rx_clk
     - 0.31 ns
     - 0.31 ns
     - 0.31 ns
   * - pclk
     - 0.25 ns
     - 0.31 ns
     - 0.31 ns
   * - scan_clk
     - 0.31 ns
     - 0.25 ns
     - 0.25 ns

A clock that only runs its controller's flops in a mode takes 0.31 ns, the figure that the specification gives
to any clock it does not name for that mode.

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), with a minimum of 0:

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Modes
     - Budget
   * - ``tx_sym``, ``tx_valid``
     - sym_clk
     - func, capture
     - 3.3 ns input
   * - ``adc_data``, ``adc_valid``
     - rx_clk
     - func, capture
     - 5.7 ns input
   * - ``us_data``, ``us_valid``
     - rx_clk
     - func, capture
     - 4.7 ns output
   * - ``apb_*``
     - pclk
     - func
     - 9.0 ns input and output

The specification gives no budget to the scan ports, to the APB ports in capture or to the functional ports in
shift. Those are bounded at 7.0 ns by ``set_max_delay -ignore_clock_latency``, as are the reset ports, which are
asynchronous in every mode.

Crossings
---------

In func every path between sym_clk, rx_clk and pclk is bounded at 7.0 ns with ``set_max_delay
-ignore_clock_latency`` and has no hold check. 7.0 ns is the specification's bound, shorter than the
8.333 ns in which a sym_clk source can change again, so a multi-bit source is never sampled between two codes.
In capture the three capture clocks (sym_clk, rx_clk and scan_clk for the pclk logic) are asynchronous clock
groups, because their pulses have no fixed relation. The groups use ``-allow_paths``, so the same 7.0 ns bound stays on every crossing, and the
receiving registers are masked in the capture compare. Shift has one clock and no crossing.

Every crossing is listed in the sign-off configuration with one of the schemes below, and sign-off checks the
structure of the first three. Static rests on the reason given in the table.

- synchroniser: a single source flop into the first of two flops, whose first stage feeds only the second.
- qualified: data held stable in the source domain and taken only when a synchronized request, acknowledge or
  event from that domain enables the receiving register.
- reset: a reset on the reset pins of synchronizer chains.
- static: an input that is constant while the mode is active.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - rx_clk
     - sym_clk
     - u_adcq write pointer (Gray code)
     - synchroniser (schedule chapter)
   * - sym_clk
     - pclk
     - ``snap_req``, ``rb_ack``, ``init_done`` into ``ec_sync``
     - synchroniser
   * - sym_clk
     - rx_clk
     - ``init_done`` into ``ec_sync``
     - synchroniser
   * - sym_clk, rx_clk
     - pclk
     - toggles of ``slip``, ``restart``, ``clear_done``, ``busy_valid``, ``underrun``, ``overrun`` into
       ``ec_sync_event``
     - synchroniser
   * - pclk
     - sym_clk
     - ``snap_ack``, ``rb_req`` into ``ec_sync``
     - synchroniser
   * - sym_clk, rx_clk
     - rx_clk, sym_clk
     - ``sym_rst_sync_n`` and ``rx_rst_sync_n`` as a level into the other domain's ``ec_sync``
       (``sym_in_reset_rx``, ``rx_in_reset_sym``)
     - synchroniser
   * - pclk
     - sym_clk
     - ``cfg_*`` (snapshot bundle), ``rb_partition``, ``rb_bin``, held while the synchronized ``snap_ack`` or
       ``rb_req`` is high
     - qualified
   * - sym_clk
     - pclk
     - ``rb_data``, held while ``rb_ack`` is high
     - qualified
   * - sym_clk
     - pclk
     - ``busy_hold``, loaded on ``busy_valid`` and held for the block that follows, taken into BUSY_MAX on the
       synchronized ``busy_valid`` event
     - qualified
   * - reset ports
     - own domain
     - ``sym_rst_n``, ``rx_rst_n``, ``pclk_rst_n`` into ``ec_reset_sync`` (func)
     - reset
   * - sym_clk, rx_clk
     - pclk
     - ``sym_rst_sync_n`` and ``rx_rst_sync_n`` into ``u_sym_reset_pclk`` and ``u_rx_reset_pclk`` (func)
     - reset
   * - APB inputs
     - pclk logic on scan_clk
     - ``apb_*`` in capture, held by the tester (test-control note)
     - static
   * - reset ports
     - every domain
     - ``sym_rst_n``, ``rx_rst_n``, ``pclk_rst_n`` in capture, with the synchronizers bypassed and the ports
       held high by the tester (test-control note)
     - static

The samples themselves cross inside u_adcq and u_usq, whose two ports run on different clocks, and sign-off
does not look inside the macros. The Gray pointer orders the u_adcq words, and the tag in each u_usq word shows
whether it was written for the sample that reads it (schedule chapter).

Each status event crosses into pclk as a change of a toggle in its source domain, which a synchroniser samples
and an edge detector turns into one pclk pulse (``ec_sync_event``). The synchroniser sees every change only if
the toggle holds each level for a pclk period plus the setup and hold of its first flop and the pclk
uncertainty, at most 21.2 ns at the slow corner, after the spread of the crossing's delay, which the bound
caps. slip, restart, clear_done and busy_valid pulse at most once a block and underrun at most once a sample
taken, 12 rx_clk cycles apart at the least, so their toggles change on each pulse. overrun gives two pulses
two rx_clk cycles apart for a refusal, a sample taken and a refusal, and never three within 14 cycles
(schedule chapter, Upstream path). Its crossing therefore changes the toggle at most once every four rx_clk
cycles and holds a pulse that comes sooner until then.

.. list-table:: Overrun toggle spacing, in ns
   :header-rows: 1

   * - Grade
     - Four rx_clk cycles
     - Less the bound
     - Margin over 21.2 ns
   * - standard
     - 41.7
     - 34.7
     - 13.5
   * - fast
     - 37.9
     - 31.6
     - 10.4

One pulse is held at most. A pulse that comes while one is held would merge into it, which needs three pulses
within eight rx_clk cycles, so no overrun event is lost. An assertion in ``ec_sync_event`` fails every
simulation in which a pulse meets a held one.

test_mode and scan_en are held by case analysis in every timed mode, so the controllers' synchronizers on them
are not crossings there. They are static during a test, and scan_en falls only between shift and capture.

Checks
------

``signoff run --early`` on a synthesized netlist of the integrated top passes sdc and constrained in all three
modes. Its exceptions check fails there only on the two scan-port bounds, because the chains are not yet
stitched. On the DEF after global placement, with the chains stitched, lock, sdc, constrained and exceptions
all pass in every mode (SIGNOFF PARTIAL, the best verdict of an early run), so every exception matches a path.
An earlier placement of the same top failed constrained on 1,073 SRAM inputs that the RTL ties low, because
the stitching had driven their net from the end of a chain. The flow now gives each chain end its own net.

The sign-off crossings check passes on the routed layout in func and capture. Shift only moves the chains
and is not searched. Each crossing counted below is one pair of a source (flop or port) and a receiving flop.

.. list-table:: Crossings on the routed layout of run 11, by scheme
   :header-rows: 1

   * - Scheme
     - func
     - capture
   * - synchroniser
     - 24
     - 22
   * - qualified
     - 228
     - 228
   * - reset
     - 10
     - 0
   * - static
     - 0
     - 4,381

Without the entries for ``busy_hold``, the synchronized resets and the test-mode inputs, 225 crossings in func
and 4,469 in capture had none.

A timing check of a smaller netlist with the controllers, u_apb and stand-in registers showed each register
on the intended clock in each mode: transmit registers on sym_clk in func and capture and on scan_clk in shift,
and APB registers on pclk in func and on scan_clk in shift and capture.

``tests/unit/occ/run.sh`` and ``tests/unit/apb/run.sh`` simulate the controllers and u_apb with the kit's cell
models, and check that each test fails on faulty copies of the RTL.

``tests/unit/occ/run_netlist.sh`` repeats the controller test on a netlist of the whole block. It passed on
the synthesized netlist, on the placed netlist with scan chains and on the routed netlist.

Not yet checked in this chapter: the insertion delay and skew of the routed trees against the budget above.
