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
     - bench ``reset_sym``, ``reset_all`` (pass-through data from an m-sequence, so no stale word can pass)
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
