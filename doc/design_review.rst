=============
Design review
=============

The plan was reviewed before design work started by three independent reviews that read only the
requirements and the plan, each looking for one kind of fault (ordinary operation, limits and mode changes,
budgets). A second review of the plan later added four cases (16 to 19). Every finding below changed the
specification, and each names the test or run that covers it. Bench runs are those of
``tb/dragonera_ec_tb.sv`` (see the verification note), unit tests live under ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At two partitions the T5 result of block m-1 was added to the partition constrained at block m, so
       each partition took the other's lags and the filter could not converge.
     - serious
     - Superseded by 16: the constraint acts on the coefficients of partition c(b-1) themselves.
     - bench ``converge`` (residual against the time-domain NLMS figure of the case)
   * - 2
     - The clock switch changed on scan_en with enables resynchronized on each clock, so capture pulses
       reached the switch before its functional side opened, and the first shift edges were swallowed.
     - serious
     - The switch follows test_mode alone. In test mode the tree clock is scan_clk ORed with a two-pulse
       gate on the functional clock.
     - ``tests/unit/occ/run.sh`` (scan_en falling at every phase of scan_clk against each functional clock,
       RTL and netlist)
   * - 3
     - Idle clocks held at the ports left the controllers' own flops unclocked in two modes.
     - serious
     - All four clocks are defined in every mode. An idle clock is stopped at its clock gate by case
       analysis on the enable.
     - early sign-off in all three modes (``make ci``)
   * - 4
     - The transmit load and the decimator both needed u_txh's ports, so one or two decimated samples a
       block found no free port.
     - serious
     - u_dec has priority on port A, and the load uses port A only in the other cycles.
     - assertion in the load that no decimator write is refused, bench ``drift`` runs
   * - 5
     - A reset of one domain alone made the u_adcq Gray pointer jump through its synchronizer, so a block
       could start on 256-sample-old data.
     - serious
     - u_seq accepts only +1 steps of the synchronized pointer. Any other change is a restart.
     - bench ``reset_rx``, ``tests/unit/seq/run.sh`` (rx_reset, glitch)
   * - 6
     - The rx side presented words that were never written for its sample, after power-up and after a sym
       reset alone.
     - serious
     - 2-bit tags in u_usq, initialisation clears u_usq, and a tag mismatch or unfinished initialisation
       presents 0 and counts an underrun.
     - bench ``reset_sym`` and the resets that close ``scan`` (pass-through data from an m-sequence, so no
       stale word can pass)
   * - 7
     - After a reset of one side the datapath ran on a configuration that the registers did not show.
     - serious
     - The pclk registers are the only copy. u_seq takes a snapshot at every block start and after its own
       reset.
     - bench ``reset_sym``, ``reset_pclk``
   * - 8
     - The first blocks after reset read bank regions that nothing had written, so coefficients became
       unknown for good.
     - serious
     - Initialisation clears those regions, and the constraint is skipped in the first two blocks.
     - bench ``workload`` from power-up against the model, four-state runs of the bench from random start
       states, sign-off gate simulation
   * - 9
     - At three partitions the plan's schedule needs 1,285 cycles, over the 1,280-cycle block period.
     - serious
     - The transform engine drains its pipeline once a transform instead of once a pass (614 cycles for
       five transforms), so a block takes 1,026 cycles at two partitions and fits at three.
     - bench ``workload`` (``FIGURE block_cycles``), the schedule chapter's table
   * - 10
     - DC and Nyquist shared one bin-power field although their powers differ by 13 to 16 dB.
     - minor
     - The Nyquist power is kept at u_coef address {3, 0}.
     - bench ``nyquist`` (transmit spectrum falling from DC to Nyquist, against the model)
   * - 11
     - The gradient used P for both the bin power and the partition count.
     - minor
     - S(k) is the bin power, P only the partition count.
     - model comparison in every bench model run
   * - 12
     - A crossing bound of 8 ns plus launch skew let rx capture a u_usq tag that was neither of two
       neighbours.
     - minor
     - Crossings are bounded at 7.0 ns.
     - sign-off ``sdc`` and ``constrained``
   * - 13
     - The insertion budget left out the port wire and two macro clock pins.
     - minor
     - Both are in the budget of the clocking chapter.
     - the project's insertion-delay script at the slow corner in every mode (not yet run on a routed
       layout)
   * - 14
     - The SRAM inputs need 1.2 to 1.4 ns of hold at the slow corner, so several hundred need delay cells.
     - minor
     - Counted in the area. Hold repair after the clock tree.
     - sign-off hold at both corners (not yet run on a routed layout)
   * - 15
     - The parity bank map puts 8 of the split pass's pairs into one bank.
     - minor
     - The bank map is an XOR of word bits with a region offset, checked for every cycle of every pass.
     - ``model/ec_bank_map.py`` (fails on the parity map), conflict assertions in u_tf
   * - 16
     - Unconstrained gradient updates left wrap-around taps 64 to 127 in the coefficients that nothing
       removed, so the replica became a circular convolution and FREEZE made the error permanent.
     - serious
     - The coefficients are constrained: W_c + G_c goes through T4, its taps 0 to 63 are zeroed, and the
       T5 result is subtracted from W_c before its next use.
     - ``model/check_constraint.py`` (taps 64 to 127 below -30 dB after each turn, error held under FREEZE;
       fails with the constraint off), bench ``converge``
   * - 17
     - The pclk logic never got a capture clock, because scan_clk is held low during capture.
     - serious
     - The scan_clk branches of u_occ_sym and u_occ_rx open only while scan_en is high, and the tester
       gives the pclk logic one scan_clk pulse while scan_en is low.
     - ``tests/unit/occ/run.sh`` (one pclk pulse, none on sym or rx), the test-control note
   * - 18
     - After a long rx reset the first blocks used transmit history from before the reset, sent false echo
       as good samples and pushed converged coefficients away.
     - serious
     - For the first NUM_PARTITIONS blocks after a restart the block writes zeros to u_usq and discards its
       gradients.
     - bench ``reset_rx`` (exactly L + 64 P zero words, coefficients unchanged)
   * - 19
     - After an rx reset, old cancelled samples could pass the tag check and be sent as new.
     - serious
     - The rx side presents 0 and counts underruns until its sample counter first reaches L.
     - bench ``reset_rx`` (exactly L underruns after each rx reset, eight reset times)

Implementation review
---------------------

After the first signed-off layout (run 09), what had landed was read again as a physical design and DFT
reviewer would read it: the constraints, the tree reports, the mutant survivors and the pictures. No flow
was run for the review. Each finding was closed at its cause in one rebuild, signed off in run 10.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - ``scan_in`` and ``scan_out`` had only a 7.0 ns bound in shift, with no clock and no minimum. A
       tester that changes ``scan_in`` just after a scan_clk edge would have the chain's first flop take
       the new bit on the same edge, about 2 ns later through the tree, and load the chain shifted by one.
     - serious
     - The tester's timing is stated in the test-control note, and the shift constraints give the scan
       ports input and output delays against the mean scan_clk arrival, minimum and maximum, with
       budgets for them in the sign-off configuration.
     - sign-off slack in shift at both corners (run 10: worst scan-port setup 15.48 ns at ``scan_in[4]``,
       worst hold 3.39 ns at ``scan_out[6]``, fast corner)
   * - I2
     - ``scan_en`` was held constant by case analysis in every mode, so nothing timed its tree. On the
       layout of run 08 repair had sized it down to buf_1 cells and inverter chains: the last scan-enable
       pin saw it 10.9 ns after the port, where shift leaves 5.0 ns between scan_en rising and the next
       shift edge. Shift would have captured functional data on the first edge of every pattern.
     - serious
     - The flow times the scan_en network in a mode of its own against the shift budget, so placement
       and repair size it like any other path. ``make check-scan-en`` measures it on the final layout at
       the slow corner against both budgets of the test sequence (5.0 ns shift, 25.0 ns capture), and its
       hold against the last shift edge and the pclk capture edge at both corners.
     - ``make check-scan-en`` (run 10: 2.848 ns worst arrival with setup; fails on the placement before the
       tree and on the layout of run 08)
   * - I3
     - 116 pclk flops were cleared by the sym and rx domains' synchronized resets and released on those
       domains' clocks, asynchronously to pclk. Their safety rested on a written argument that sign-off
       listed as crossing scheme ``other``, not verified.
     - serious
     - Each of the two resets passes through a reset synchronizer on the pclk tree (``u_sym_reset_pclk``,
       ``u_rx_reset_pclk``) before it reaches those flops: asserted at once, released on pclk. RTL change
       after freeze.
     - sign-off crossings (scheme ``reset``, nothing left as ``other``), bench ``reset_sym``, ``reset_rx``,
       ``reset_pclk`` and the resets that close ``scan``, ``tests/unit/apb/run.sh``
   * - I4
     - Eight mutants survived, four of them (the capture windows and scan_en delays of u_occ_sym and
       u_occ_rx, and an SRAM enable under scan_en) because the top-level bench never entered test mode.
     - moderate
     - Bench run ``scan``: shift, capture and shift again for 129 patterns with the tree edges counted at
       the ports, then the resets. Survivors that no test at the ports can tell from the design are listed
       with their reasons in the verification note.
     - sign-off mutants (run 10), draws with seeds 2 and 3 (verification note)
   * - I5
     - Coverage was not in CI although RTL freeze was declared.
     - minor
     - ``make ci`` runs the coverage check beside lock, design, bench and mutants.
     - ``make ci``
   * - I6
     - The sym_clk tree ended 32 ps inside the 2.7 ns insertion limit. Below the controller it had 13
       buffer levels, several of them single-fanout repeaters on Metal2 and Metal3.
     - moderate
     - The clock trees are estimated and routed on Metal4 and Metal5, about four times less resistive, with
       600 um allowed between tree cells. The same registers are counted.
     - ``make check-clocks`` (run 10: 2.191 ns worst insertion, sym tree in func and capture)
   * - I7
     - The README's picture showed routing too dense to see cells or units, and the placed picture no
       cells.
     - minor
     - ``make image`` draws the final layout with every unit shaded, the controllers ringed and the SRAMs
       named.
     - ``runs/layout.png`` (run 10)

Two faults were found while closing these, and fixed in the same rebuild. A u_tf register placed in the
corridor between u_bank2 and u_bank3 was reached by its clock only round the bank row (227 ps of slew at the
typical corner, over the 150 ps that sign-off allows), so the corridors between the banks now carry no
cells. The core had been sized from each synthesis, so the reset change above moved the die by 1.9 um; the
outline at RTL freeze is now fixed in the flow's settings.

Release 1.1 review
------------------

Release 1.1 adds the interrupt output ``apb_irq`` and the register IRQ_EN as a functional ECO on the
release 1.0 layout. Before the change was made, its plan was read against the requirements, the released
interface, the test-control note, the APB RTL and the constraints, and cases were worked through the
change. Five findings changed the plan. They are numbered E1 to E5 here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The constraints name the APB outputs one by one, so a patch of the RTL alone would have left
       ``apb_irq`` without the 9 ns output budget in func and without the 7.0 ns bound in shift and capture.
     - serious
     - ``eco/constraints.patch`` puts ``apb_irq`` among the APB outputs of func and under the 7.0 ns bound
       of shift and capture.
     - sign-off ``sdc``, ``constrained`` and ``slack`` in all three modes on the ECO layout (run 12)
   * - E2
     - The pclk leaves beside u_apb each drive eight registers, the kit's fanout limit, so a ninth sink
       would break the electrical check and slow the release's sinks.
     - serious
     - The ECO stage hangs a new register only on a leaf with fewer than eight loads within the tree's
       cluster diameter, found by query, or else on one new leaf buffer from the nearest tree node with
       spare fanout. On the release layout no leaf in reach had room for all five, so ``clkbuf_leaf_irq``
       was added.
     - sign-off ``electrical``, ``make irq-clocks`` (pclk tree before and after, run 12)
   * - E3
     - A frozen table that kept placement and the clock tree without exceptions would fail on the change's
       own new sinks and pin.
     - minor
     - ``signoff/dragonera_ec_irq.toml`` keeps placement, clock tree, outline and pins, names the new leaf,
       the five registers and ``apb_irq`` under its exceptions with the reason, and holds ``cells_moved``
       to 0 as a goal. The change removes no cell.
     - sign-off ``frozen`` (run 12), ``make irq-frozen-bad`` (fails on a start with one release cell moved)
   * - E4
     - The four-state reset bench checks named outputs only, so it would not have looked at ``apb_irq``.
     - minor
     - ``eco/bench.patch`` adds ``apb_irq`` to the outputs that the bench checks, and the ECO's own checks
       run the bench on the patched RTL and on the ECO layout's netlist.
     - ``make check-reset`` and ``make irq-reset-netlist`` in the ECO's own checks (run 12), each seen to
       fail on ``apb_irq`` with the reset of IRQ_EN removed (``make irq-reset-bad``,
       ``make irq-reset-netlist-bad``). With only the reset of ``irq_q`` removed the four-state run passes,
       because that register loads known flags and enables on the first pclk edge. Bench run ``apb``
       catches that fault, since ``apb_irq`` must fall at once in a pclk reset.
   * - E5
     - IRQ_EN, the flags and the interrupt register keep the last shifted values when test mode ends, so
       ``apb_irq`` can rise from scan data.
     - minor
     - The test exit sequence ends with a ``pclk_rst_n`` pulse, and the chip ignores ``apb_irq`` until it
       has ended (test-control note, Entering and leaving test mode).
     - bench run ``scan`` and ``make check-shift`` on the ECO netlist (a last load that sets an enabled
       flag, ``apb_irq`` low after the exit reset)

Release 1.1 was merged into the sources for release 2.0. The patches and the ECO targets named above stand
in release 1.1's commit (9c2d46d). In the merged sources the same bad inputs are part of
``make own-checks-bad``.

Release 2.0 review
------------------

Release 2.0 recovers power by clock gating from RTL, pin-compatible with release 1.1 and with the same
function at its ports in every cycle. Its plan was read against the requirements, the release 1.1 run record,
the sign-off configuration, the flow's clock and synthesis settings, parts of the RTL and the bench, and the
kit's Liberty for the clock gate, the leaf buffer, the scan flop and the SRAMs. Six findings changed the
plan. They continue the numbering of the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A gate is an extra stage of the tree with drive strength 1 (0.26 to 0.29 ns of slew into eight flops
       at the slow corner, against 0.11 ns for a leaf buffer). The sym tree's 0.535 ns of skew would grow
       to 0.75 to 0.85 ns on its gated sinks, over the 0.6 ns limit.
     - serious
     - The tree is built and measured on a trial from the first gated netlist before the gated groups are
       fixed. The tree builder balances the branches behind gates against the free ones level by level,
       and the flow bounds its skew at 0.30 ns instead of 0.45 ns, since the gated branches read about
       0.2 ns more after the tree than the builder reports.
     - ``make check-clocks`` per domain and mode on the trial trees (run 15) and on the final layout (run 16:
       0.427 ns of skew and 2.517 ns of insertion on the sym tree)
   * - 22
     - No check showed the ports matching release 1.1 cycle for cycle. A re-registered enable that delays
       the subtract pass gives a latency of 97, and every bench run and sign-off still pass.
     - serious
     - A lockstep check runs release 1.1's RTL, taken from its commit, beside release 2.0's RTL and final
       netlist on one stimulus and compares every output in every cycle, through each reset alone,
       initialisation, CLEAR, FREEZE, slips, restart, readback idle and busy, and test mode. Latency 96 and
       BUSY_MAX 1,026 are exact goals of the configuration.
     - ``make check-lockstep`` (CI), ``make check-lockstep-netlist`` (own checks), ``make lockstep-bad``
       (fails on a 2.0 RTL whose ``us_data`` stage loads one cycle late), sign-off ``goals`` (run 16)
   * - 23
     - The power target rested on unmeasured duty figures, and a whole-run window counts reset and
       initialisation, where release 1.1 clocks every register and release 2.0 almost none.
     - serious
     - The goal is 25% below release 1.1, both measured over the steady-state window of the workload run,
       with release 1.1's layout measured again there. The power by unit and class and each group's duty
       come first (specification, Power).
     - ``make power-baseline`` (run 14: 84.108 mW), ``make power-duty``, sign-off ``power`` and ``goals``
       (run 16: 52.721 mW against at most 63.081 mW)
   * - 24
     - A gate's test enable could be left tied low, and a gate closed during shift stops its registers'
       chain.
     - minor
     - The RTL connects every gate's test enable to ``scan_en``, and a netlist check shows each one on the
       scan_en network.
     - ``make check-gates`` (run 16: 121 gates, fails on a netlist with one test enable tied low),
       ``make check-shift`` through every chain
   * - 25
     - A mutant that holds a new enable open gives release 1.1's behaviour at the ports, and the proof that
       would set it aside may not finish at this size.
     - minor
     - Each gated group has an assertion of its intent in the RTL (its registers hold while its enable is
       low), which the lockstep check and the unit benches run.
     - sign-off ``mutants`` (run 16: 27 of 30 and 18 of 20), with survivors and their reasons in the
       verification note
   * - 26
     - Gates replace the per-bit feedback multiplexers, so the cell area can fall and utilization drop under
       the 53% at which release 1.0's outline was sized.
     - minor
     - The outline stays for pin compatibility with release 1.1, and release 2.0 reports its utilization at
       its RTL freeze against 53%.
     - ``make check-utilization`` at release 2.0's RTL freeze (52.5% placed, runs 15 and 16)

Release 2.1 review
------------------

Release 2.1 is release 2.0 with spare cells for metal-only ECOs, laid out again with the same function, pins
and outline, and a metal-only ECO stage shown on a trial change. Its plan was read against the requirements,
release 2.0's run record, the test-control and integration notes, the sign-off configuration, the top-level
RTL, the flow's stage scripts, the own scan and floorplan checks, release 1.1's ECO stage, and the manuals of
synthesis and layout on keep, dont_touch, buffer removal, tie and antenna repair. Six findings changed the
plan. They continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - Synthesis ignores keep on a module instance and removes a cell whose outputs nothing reads, and the
       floorplan's buffer removal takes every buffer not marked dont_touch, so the netlist would have none of
       the spare cells.
     - serious
     - Keep on every kit-cell instance of the spare module, tie cells included. The floorplan marks every
       spare cell and tie net dont_touch before it removes buffers, places the groups fixed, and lets the
       flops go only while scan connects them and the tree builder moves their clock pins.
     - ``make check-spares-netlist`` (2,240 cells by name and type in the synthesized netlist, CI),
       ``make check-spares-placed`` and ``make check-spares`` (at their table places), ``make
       check-spares-bad`` (no spare cell is left when keep stands on the group instances only)
   * - 28
     - A group has about 50 tied inputs, and the kit's fanout limit is 8. With two tie cells each tie net
       would have 20 or more loads and fail the electrical check, and the flow's tie repair would scatter
       loose tie cells round the fixed groups.
     - serious
     - Eight tie cells a group (seven low, one high), none with more than eight pins, fixed and held with
       the group.
     - ``make check-spares`` (560 spare tie nets, at most 8 loads, all within their group), sign-off
       ``electrical``
   * - 29
     - The stitcher takes every flop with a scan pin on a domain's clock, but only swapped flops get SCE on
       ``scan_en``. A spare flop with SCE tied low would load its tied D in shift and break its chain, and
       leaving the spares off the chains fails the chain check and the hand-off's chain list.
     - serious
     - The scan swap joins the spare flops' SCE to ``scan_en`` and the stitcher takes them with their
       domain, so they shift and capture their tied D like any register, and a used spare stays scanned.
     - ``make check-chains`` (eight chains, none crossing a domain), ``make check-shift`` through every chain
       of the final netlist, ``make handoff``
   * - 30
     - Sign-off's equiv and rtl pair registers by name. A change written in the RTL under new register names
       leaves the unused spare flop beside the new register after resynthesis, while the ECO netlist has the
       function on the spare flop's instance, so one register on each side stays unpaired.
     - serious
     - The change is written in a copy of the RTL onto the spare instances it uses, under their names, so
       that resynthesis gives each register the name and reset of the ECO netlist.
     - the trial's equiv and rtl checks, every register paired (run 20)
   * - 31
     - Groups placed by distance alone could leave too few flops and gates beside u_apb for a change of
       release 1.1's size (5 pclk flops and 36 gates), and a trial cut to fit would not show it.
     - serious
     - At least three groups within reach of u_apb's registers, a mix taken from release 1.1's cell list,
       and a trial of release 1.1's size with five pclk flops.
     - ``make check-spares`` (spare flops and cell types within 200 um of each unit's registers, three pclk
       groups by u_apb), the trial's sign-off (run 20)
   * - 32
     - A metal-only change cannot add a hold buffer or an antenna diode, the change list must move existing
       loads as well as connect spare pins, and the groups must stay out of the SRAMs' pin edges.
     - minor
     - A delay cell in every group, antenna repair by jumpers only, a change list of spare pins, moved loads
       and re-tied pins, a 30 um band along each SRAM's pin edge free of groups, and group places generated
       from release 2.0's placed layout.
     - the trial's ``frozen`` check (run 20), ``make check-spares`` (places inside their blocks)

Release 3.0 review
------------------

Release 3.0 signs one layout off at two grades: the standard grade at 120 MHz with the requirements' limits,
and a fast grade at 132 MHz (sym_clk 7.576 ns, rx_clk 9.470 ns) with limits of its own. Its plan was read
against the requirements, both limits files, the constraints, the schedule and bin processor chapters of the
specification, and the records of runs 02, 03, 06, 19 and 20. Five findings changed the plan. They continue
the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The bin pass reads u_coef in every even cycle and writes it in every odd one (128P + 24 cycles). A
       two-cycle read that held address and enable for two cycles would take one item every three cycles,
       128 more cycles at P = 2. The subtract would then start at cycle 711 where latency 96 allows 620,
       and BUSY_MAX would become 1,154, so both exact goals fail at both grades.
     - serious
     - The single-cycle read is closed first. Repair leaves the A_DOUT nets alone (dont_touch after the
       scan swap), the macro's clock pin arrives no later than its capture registers, and the margin is
       read on the gated tree at the real clock slew. Had it still missed, one read with REN high for one
       cycle would load the capture register on the second edge (setup 2, hold 1, with an assertion), at
       the cost of one pipeline cycle out of the 37 by which the subtract start is ahead of latency 96. It
       was not needed.
     - ``make check-coef-read`` at both grades (run 22: A_CLK 1.989 ns, capture registers 2.226 to
       2.250 ns, worst setup +0.371 ns at 132 MHz and +1.128 ns at 120 MHz; ``check-coef-read-bad`` fails
       on a buffer on A_DOUT[0]), the fast configuration's ``slack`` at u_bin's capture registers, sign-off
       ``goals`` on the bench's block cycles (1,026) and latency (96)
   * - 34
     - Only the crossing bound moved to 6.3 ns. The standard constraints also bound the resets in every
       mode, the scan ports in func and capture, the APB ports in capture and the functional ports in shift
       at 7.0 ns. The fast configuration's ``sdc`` check would fail in every mode, and the reset ports'
       recovery across the die in shift and capture would never be read at 6.3 ns.
     - serious
     - One grade variable (``speed_grade``) sets the periods and every ``set_max_delay`` bound of every
       mode. Recovery and removal of the reset ports are read at the grade's bound on the placed layout,
       and the test-control note gives the bounds per grade.
     - the fast configuration's ``sdc`` and ``slack`` checks (run 22), ``make report-resets`` at both
       grades on the placed layout (run 22: latest recovery 3.425 ns from ``sym_rst_n``, +2.875 ns at
       6.3 ns; fails at both grades on the floorplan, before the reset nets are buffered)
   * - 35
     - Port budgets scaled with the period (3.0, 5.2 and 4.3 ns) would leave the chip up to 0.5 ns less
       than the requirements give at 120 MHz, although its launch flops and wires outside the block are no
       faster at the same corner.
     - minor
     - The fast limits keep 3.3 ns (tx in), 5.7 ns (adc in), 4.7 ns (us out) and 9 ns (APB each way).
     - the fast configuration's ``sdc`` and ``slack`` checks (run 22)
   * - 36
     - A metal-only fix to a fast part would be signed off by the trial configuration, which holds only the
       standard limits, with x1 spare gates up to 200 um away on sym paths that close near zero at 132 MHz.
     - minor
     - A fast twin of the trial configuration, ``signoff/dragonera_ec_trial_fast.toml``, with the fast
       limits, constraints, power window and goals and the same frozen base layers.
     - both trial configurations on release 3.0's trial layout (run 24): the trial configuration SIGNOFF
       PASS, the fast twin SIGNOFF OPEN on the frozen bench's ``apb`` run only, as the fast configuration;
       both SIGNOFF PASS with the corrected bench (run 27)
   * - 37
     - Sign-off empties its output folder when it starts, so ``make signoff`` with one folder and one log
       for both configurations would erase the first run's reports.
     - minor
     - ``make signoff`` runs the two configurations side by side at seven threads each, into
       ``build/flow/signoff`` and ``build/flow/signoff_fast`` with the logs ``logs/signoff.log`` and
       ``logs/signoff_fast.log``, and reads the verdict of each.
     - the two reports of runs 22 and 23, and of the trial's two configurations in run 24
   * - 38
     - The block rule's first sample is one that the design refuses. The rx side takes its first sample on
       the third rx_clk edge after its reset ends. At 7.576 ns bench sample 1 is driven on the release edge
       and refused, so the design's blocks begin at bench sample 2, while the bench's power-up and
       all-resets paths set their origin one sample early. With the phase taken from that origin the collide
       run's first exact block takes in the changed block's last word, and stepped resets fall before the
       pointer crossing instead of after it.
     - serious
     - The interface counts only the samples that the rx side has taken since its reset ended, and not one
       refused as an overrun (Blocks in the sample stream). The bench keeps its origin by that rule after
       every reset and takes every run's block phase from it. A changed block with an exact first or last
       word fails as straddling a boundary.
     - the bench at both grades (runs 25 and 26), ``make probe-phase`` (design and bench phases agree in
       every run at both grades), the stepped resets' ranges printed by each reset run, ``make
       check-bench-bad`` (an origin one sample early fails the ``collide`` run)
   * - 39
     - The final read passes a clear taken one block late. At 8.333 ns a design whose clear is taken by the
       second snapshot after the write is done at about 195,940 ns, the polls end at about 182,800 ns reading
       1 on both designs, and the read of 0 two blocks later also passes the late design.
     - serious
     - CTRL.CLEAR must read 0 at the first bench block end after the polls, where the late design still
       reads 1.
     - ``make check-apb-bad``: the copy whose clear is taken by the second snapshot fails the ``apb`` run at
       both grades
   * - 40
     - Polling to 165 cycles misses CTRL.CLEAR falling during the bin pass, which runs 128P + 24 cycles after
       the load and first transform. A copy whose clear is reported done when the bin pass starts drops
       CTRL.CLEAR about 280 cycles early, after the last poll at both grades, and passes.
     - serious
     - The run polls until 165 + 128P sym_clk cycles after the earliest start of the clearing block, and
       that copy is a bad input.
     - ``make check-apb-bad``: all four bad copies fail the ``apb`` run at both grades
   * - 41
     - A write next to a block end cannot be placed by the sample count. The snapshot follows a block's
       last sample by about 3 rx_clk, 7 sym_clk and 3 pclk cycles, so a write issued at a bench block end
       lands before the snapshot and the block just ended takes the clear, and a correct design fails.
     - serious
     - The interface gives the snapshot window at both grades (Configuration snapshot). Every CLEAR write
       of the bench lands at least one sample period outside it, or the run fails, and the run writes once
       early (sample 8) and once late (sample 56) in a block.
     - the ``apb`` run at both grades on the RTL and both netlists (runs 25 and 26), ``make
       check-bench-bad`` (a write at sample 63 fails the window check)
   * - 42
     - The probe's figures. The design's output turns exact at bench sample 226 at 8.333 ns and 227 at
       7.576 ns, one sample after a block start at both, and the bench's phase at 8.333 ns is one sample
       after the design's, not two.
     - minor
     - The figures are corrected in the verification note from a probe run of the project's own.
     - ``make probe-phase`` on release 3.0's bench and on the corrected bench at both grades (run 25)

Release 4.0 review
------------------

Release 4.0 is a compact derivative of release 3.1 in at most 80% of the released die, with the same RTL,
SRAMs, function, clocks, modes, port budgets and limits, signed off at both grades beside the released
outline, which keeps building release 3.1's layout. The plan was read with the flow's settings,
floorplan, pin, grid and spare scripts, the spare table and its checks, the trial's change list, the
floorplan note, runs 18, 22, 23 and 26, the sign-off configurations and the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - No compact spare table can be made as planned. The floorplan fixes every group from the table before
       placement, and with the released table 15 of the 70 groups lie outside the compact core. The table
       script's own group count for the compact rows would not match the RTL's 61 sym, 5 rx and 4 pclk
       groups.
     - serious
     - One compact placement with the groups left to the placer (``FLOW_SPARES=placer``), read by the table
       script with each domain's count taken from the groups in that layout, the surplus placed where the
       domain's registers are densest. The compact table is committed with its generator.
     - ``make spare-table OUTLINE=compact`` (run 28), ``make check-spares`` and ``check-spares-bad`` on the
       compact layout (runs 28 and 30)
   * - 44
     - The utilization check holds the compact outline to 53%. The compact layout measures about 67.5%
       and fails, and raising the one setting would move the released outline's target with it.
     - serious
     - Each outline's utilization target is in its own settings: 53% released, as the requirements set it
       at RTL freeze, and 67.5% compact, derived from the die goal in the floorplan note.
     - ``make check-utilization`` on both outlines, and ``make own-checks-bad``: each outline's placed
       layout fails against the other outline's target (run 30)
   * - 45
     - The trial change names the released spare places. On the compact database the same names land
       elsewhere, the TX_SEEN chain could hop across the die on a crossing held to 6.3 ns, and the compact
       trial would overwrite the released trial's start in the one trial folder.
     - serious
     - The same logical change is written onto the compact groups that play the same roles, in a trial
       folder of each outline's own. The released trial still gives run 24's final DEF.
     - the compact trial's twins at sign-off, its changed paths, refusals and frozen check (run 29), and
       the released trial's final DEF, rebuilt equal to run 24's
   * - 46
     - sym_clk moves off the south edge's middle when the corridor widens. u_usq's place followed the
       corridor, and the pin script moved sym_clk to the middle of the free stretch when the die's middle
       lay outside it.
     - serious
     - The gap between u_usq and u_adcq is a setting of its own (``queue_gap``), and the pin script stops
       with an error instead of moving sym_clk.
     - the compact floorplans at corridors of 60 and 80.16 um with sym_clk at the middle, and the
       stop at a queue gap of 70.08 um (run 28), ``make check`` (sym_clk within 10% of the middle) and sym
       insertion in every mode
   * - 47
     - The die goal and the core were off the grid. A core of 1,846 x 1,311 um snaps to 347 rows and
       gives a 2,490,219 um2 die, over the goal.
     - minor
     - The goal is 2,488,914 um2 (80.0% of 3,111,143 um2), and the core is 346 rows by 3,855 sites
       (1,850.40 x 1,307.88 um), a 2,488,892 um2 die.
     - sign-off's die_area_um2 goal in both compact configurations
   * - 48
     - The power goal was below release 3.1's own figure. The standard grade's recorded power is
       54.4609 mW, so a compact layout that draws the same would fail a 54.46 mW goal.
     - minor
     - The goals are release 3.1's recorded figures, 54.461 and 59.777 mW, in the same windows.
     - the goals of both compact configurations
   * - 49
     - The row fill figures disagreed. The macros, halos and corridors are the same in both outlines, so
       the rows lose exactly the core area lost.
     - minor
     - Each floorplan log gives its row area (2,104,524 and 1,490,384 um2), and the floorplan note
       takes the figures from them.
     - the floorplan logs of both outlines, ``make report-bands``
   * - 50
     - Four sign-offs at once oversubscribe the machine, 32 threads on 15 cores.
     - minor
     - Sign-offs run in pairs at seven threads each, each into a folder and log of its own.
     - the release run's logs (run 30)

Release 4.1 review
------------------

Release 4.1 makes both outlines fill-ready and density-checked on the layers that the block owns, measures
IR drop with the chip's TopMetal2 feed, and closes the bench gaps left open since release 3.1, with release
4.0's RTL, netlist, placement and routing. The plan was read with the flow's grid, ECO and view scripts,
the four release configurations, the bench runs, the verification note's survivors and CTRL.CLEAR checks,
run 30, sign-off's rules on decks, the power grid and the lock, the kit's density and fill rule decks and
the platform's fill rules, and the layer coverage of the kit's cells was measured in their GDS. No layout
was built for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 51
     - Metal1 and Activ global density cannot be met as planned: the platform's fill rules (2 um shapes,
       1 um clearance) do not fit between the rails, so Metal1 would stay near 27% of the released die
       against M1.j's 35%, and Activ near 33 to 35% against AFil.g's 35%.
     - serious
     - Every density rule measured on release 4.0's GDS, with and without a scratch fill from the
       platform's rules, before any bar was set. The block's own fill rules put Metal1 fill between the
       rails over filler cells at the kit's 0.42 um, and Activ fill where no cell lies. The measurement
       showed that the kit's filler cells do carry Activ and GatPoly (sg13g2_fill_8: 5.33 um2 of Activ in
       14.52 um2), so no filler cell had to be replaced.
     - ``make density-scratch`` (run 33), ``make report-density`` and the density configurations
       (run 34)
   * - 52
     - Fill lands in the keep-out and on TopMetal2, and no check sees it: the keep-out's obstructions are
       routing obstructions, which fill ignores, the platform's rules fill TopMetal2, and the LEF check
       passes whatever the layout holds.
     - serious
     - The block's own fill rules have no TopMetal2, keep every shape back from the die edge, the pins
       and the keep-out by the layer's keep-back, and fill obstructions cover the keep-out and the clock
       keep-away. ``check-fill`` reads the filled GDS. On the first fill it failed on shapes that abutted
       the keep-out, which then got the edge keep-back. Sign-off's router check reads a fill obstruction
       as a routing obstruction, so the keep-away's obstructions cover only the room where fill could lie,
       not the wires in it (run 34).
     - ``make check-fill`` on both outlines, and ``check-fill-bad``: a fill shape in the keep-out, on
       TopMetal2, at the die edge, beside a pin, over an SRAM and on Activ over a cell each fail
       (runs 33 and 34)
   * - 53
     - The compact power goals would be judged without the fill: sign-off's extraction does not read the
       database's fill, and the compact layout has 0.31 and 0.34 mW to spare.
     - serious
     - Settled first: sign-off's extraction gives the same parasitics with and without fill. A
       fill-aware view draws each fill shape as grounded metal, which bounds the floating fill's
       capacitance from above, and sign-off's power and slack checks read it at both grades. The fill's
       spacing and the clock keep-away were set from that budget (run 33).
     - ``make fill-extraction`` and ``make signoff-fill-rc`` on both outlines (runs 33 and 34)
   * - 54
     - The bench has no room for another run: a thirteenth run fails the design check, and without FREEZE
       a correct design adapts again after a clear, so a zero readback is no check.
     - serious
     - The late-clear case is folded into an existing run with FREEZE set; the coefficients are read in
       the block in which a copy that takes the clear a block late still holds them. Survivors 8, 21, 101
       and 107 get changes to existing runs or proofs.
     - the new bad copy in ``check-apb-bad`` at both grades, and the mutant draw at both grades (run 31)
   * - 55
     - The new configurations have no recorded figures, so their record check fails in a clean release
       run.
     - minor
     - A ``--record`` run of each density configuration before the release run.
     - run 34's record lines
   * - 56
     - A metal-only ECO cannot route through fill, and the frozen check compares cells and places only, so
       a change to the GDS-only front-end fill would pass unseen.
     - minor
     - The ECO stage removes the fill on Metal1 to Metal5 and the fill obstructions, routes, and the fill
       stage fills the trial's database again; TopMetal1 keeps its fill. ``trial-front-fill`` compares the
       trial's Activ and GatPoly fill with the start's and fails on a copy without one shape.
     - both outlines' trials from their filled databases and ``make trial-front-fill``, and their
       trial configurations at both grades (run 35, SIGNOFF PASS)
   * - 57
     - The feed claim leaves out the chip's own drop, and a one-edge bound from the north edge cannot feed
       the straps under the keep-out.
     - minor
     - The integration notes give the block's drop for each feed as its share of the 3%, the assumed
       TopMetal2 stripes keep the kit's TopMetal2 rules (TM2.bR included), and the bound feeds the straps
       under the keep-out from the south edge.
     - ``make feed-sources`` and ``check-feed-bad``, the bound's runs at the fast grade on both outlines
       (run 32, and run 35 on the filled layouts), the release configurations' ir check at the crossings
       (run 34)
   * - 58
     - The release run's length is not planned: four release configurations, two density runs and the
       bound's runs are four pairs of sign-offs or more.
     - minor
     - The README gives the order and a time estimate, with sign-offs in pairs at seven threads.
     - the release run's logs (open, see the README)
   * - 59
     - A refusal, a sample taken and a refusal give two overrun events two rx_clk cycles apart (18.9 ns at
       the fast grade), and the event crossing's toggle changes twice before a pclk edge can fall between
       them, so both events are lost. The schedule chapter claimed no two pulses closer than 12 cycles.
     - major
     - The overrun crossing changes its toggle at most once every four rx_clk cycles and holds one pulse
       back. The clocking chapter (Crossings) gives every source's closest pulses and the margin at both
       grades.
     - the ``apb`` run's overrun pairs, the ``no_merge`` assertion and ``make check-event-merge-bad``
       (run 38)
   * - 60
     - A sample exactly 12 rx_clk cycles after the last one taken is refused, where the schedule chapter
       takes it, because the spacing count starts at 0 on the edge that takes a sample.
     - minor
     - The count starts at 1.
     - the ``apb`` run's sample at the spacing limit (run 38)
