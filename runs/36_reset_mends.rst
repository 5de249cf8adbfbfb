==================================================================================
36 Block start, CLEAR and overrun after resets, reset crossings, scan_en hold side
==================================================================================

Run 36 mends five faults found in release 4.0's RTL and test sequence, on the RTL alone, before the new
layout of run 37. Each mend has a test that fails on release 4.0's RTL (commit 87ae54f) and passes after it.

Causes
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
   * - The first block after a sym reset started one 64-sample boundary late, and so did the first block at
       power-up when ``sym_rst_n`` was released after ``rx_rst_n`` (14 to 400 ns). 64 more cancelled samples
       were 0 with an underrun.
     - ``ec_seq_start`` set ``aligned`` to ``boundary`` while it settled after its reset, so unless the
       pointer sat on a multiple of 64 then, the next multiple only set ``aligned``. A sym reset leaves the
       rx count and the block boundaries alone, so the pointer taken then is aligned.
   * - CTRL.CLEAR stayed 1 for good when a sym reset met a CLEAR request.
     - The snapshot after u_seq's reset carried the pending CLEAR, and the first block's own snapshot
       overwrote ``snap_clear_q`` with 0 before any bin pass took it. No ``clear_done`` came.
   * - Two ADC samples refused on consecutive rx_clk cycles left no trace in 4 of 6 tries.
     - ``ec_ups_rx`` pulsed ``overrun`` for every refusal. Two pulses 10.4 ns apart flipped the event toggle
       twice within one pclk cycle, and the synchronizer missed both.
   * - A pclk reset at the snapshot edge could give the datapath a configuration that was never written, and
       the readback request could be torn by the same reset through ``pslverr_q``.
     - The sym-reset bundle ``cfg_*`` loaded from registers that ``pclk_rst_n`` clears at once. Sign-off's
       crossing check judges clock crossings only, and nothing listed the reset crossings.
   * - scan_en's fall was never timed against the last shift edge at the chains.
     - The test-control note let it fall 2 ns after that edge and also said it changes only while scan_clk is
       low; ``check-scan-en`` timed setup only.

Mends
-----

- ``ec_seq_start``: the pointer taken while settling after a sym reset counts as aligned.
- ``ec_seq``: a CLEAR in the snapshot is held until a bin pass takes it. ``ec_apb``: while the sampled sym
  reset level is low, a clear in progress or just taken returns to pending, so the first block after
  initialisation performs it and CTRL.CLEAR reads 1 until that bin pass ends.
- ``ec_ups_rx``: only the first refusal after a sample taken pulses ``overrun``. The other event sources were
  read for the same hazard: ``underrun`` pulses at most once per sample taken, ``slip``, ``clear_done`` and
  ``busy_valid`` at most once per block, and ``restart`` once per pointer jump or rx reset.
- ``ec_apb``, ``ec_sync_event``: the snapshot is staged on its unchanged edge and committed two pclk edges
  later, whole or as the reset values; the COEF_SEL request is staged and committed one edge later; the
  readback registers and the event receivers take no reset and follow sampled reset levels, so events,
  counters, BUSY_MAX and read data take whole values (clocking chapter, Resets).
- Test-control note: scan_en changes only while scan_clk is low (falls 20 to 35 ns into cycle 0, rises 140
  to 155 ns). ``check-scan-en`` also times the hold side at both corners.

Checks
------

``make check-reset-crossings`` elaborates the RTL with test mode off, traces every register's reset to its
port and lists every register that captures from one that another reset clears at once::

    release 4.0's ec_apb.sv:  FAIL: 34 faults in 139 crossing groups
                              UNLISTED u_apb.cfg_step <- u_apb.step [pclk_rst_n -> sym_rst_n]
    mended RTL:               PASS check-reset-crossings: 139 crossing groups, each covered by a reasoned entry

The 21 entries of ``scripts/reset_crossings.toml`` give each group its scheme and reason. Entries 18 to 21
cover the sym datapath's registers by unit (``u_bin``, ``u_tf``, ``u_ups``, ``u_seq``'s load and
initialisation) with one reason, that initialisation rewrites the memory regions and each pass reloads its
registers. Those registers were not read one by one. SRAM inputs are not judged.

The lockstep check against release 1.1 failed on the first three mends in 10 of its 16 runs (the
``sym_rst_n alone`` event) and on the pclk mends in 13 of 16 (readback one pclk cycle later, stale readback
registers after test mode). Release 1.1's RTL now gets the same mends (``tests/lockstep/mends.patch``), and
all 16 runs pass, so every other cycle is still held to release 1.1.

``check-scan-en`` on the final layouts of run 37, built from the mended RTL (worst hold margin, slow and fast corner):

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup arrival, slow
     - Fall hold
     - Rise hold
   * - released
     - 3.105 ns
     - 18.372 / 19.246 ns
     - 18.830 / 19.444 ns
   * - compact
     - 2.761 ns
     - 18.318 / 19.225 ns
     - 18.703 / 19.397 ns

On the layouts built after the first three mends, before the reset-crossing mends, a fall at 0 ns failed it
(-1.603 ns slow, -0.782 ns fast, released) and so did a rise at 120 ns (-1.292 and -0.590 ns); both are in
``make own-checks-bad``. The old rule's fall at 2 ns passes with 0.3 to 0.4 ns.

The bench's tests for the three mends that change the ports (commit d118eda) ran in sign-off's bench group
at both grades, on release 4.0's RTL and on the mended RTL (``signoff run ... --only bench``):

.. list-table::
   :header-rows: 1

   * - Test
     - Release 4.0's RTL, both grades
     - Mended RTL
   * - ``reset_sym``: first block after power-up (sym released 210 to 390 ns late) and after each full round
     - FAIL: "first word off 0 for cancelled sample 192, 64 zero words in cancelled samples 128 to 191"
       (release 281.7 ns late), and round 7 one block late
     - pass
   * - ``reset_sym``: CLEAR written before, during and after a sym reset
     - FAIL: "CTRL reads 00000005 at the end of the block after the first block after initialisation,
       expected 00000001"
     - pass
   * - ``reset_sym``: CLEAR taken by a block start's snapshot, sym reset before its bin pass
     - FAIL: "CTRL.CLEAR reads 0 ... before the first block after initialisation can have ended its bin pass"
       (it also failed with the sym-side mend alone)
     - pass
   * - ``apb``: a sample taken and two refused on the next two rx_clk edges, eight times
     - FAIL: "STATUS 00000100 and OVERRUN_COUNT 0" in 3 of 8 tries (standard) and 5 of 8 (fast)
     - pass, every try flagged with a count of 1

The bench stays at twelve runs. ``reset_sym`` grows from 1,704.6 to 1,792.1 us of simulated time and ``apb``
from 780.1 to 791.4 us at the standard grade; sign-off reported 45 s for all runs before and after, under
load. The bench cannot see the clear act in the first block after initialisation, since initialisation has
already zeroed the coefficients; CTRL.CLEAR shows it.

Not done
--------

- No simulation shows the reset-crossing hazard, since the simulator has no delays. The crossing report
  stands as its test, with the unit bench's cases for the new structure.
- Sign-off's crossings check was read for the clock crossings as before; a reset crossing given to it as an
  entry "matches no crossing", so the project's own check carries them.
