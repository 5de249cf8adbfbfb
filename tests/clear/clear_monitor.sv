// Follows every CLEAR write in the bench's apb run and checks it against the interface's snapshot rules.
module clear_monitor;

  // PROBES
  wire pclk     = dragonera_ec_tb.dut.u_apb.pclk;
  wire running  = dragonera_ec_tb.dut.u_apb.sym_running_pclk;
  wire pending  = dragonera_ec_tb.dut.u_apb.clear_pending;
  wire busy     = dragonera_ec_tb.dut.u_apb.clear_busy;
  wire capture  = dragonera_ec_tb.dut.u_apb.snap_capture;
  wire done     = dragonera_ec_tb.dut.u_apb.clear_done_pclk;

  typedef enum int {IDLE, WAIT_SNAPSHOT, RUNNING} state_t;

  state_t  state = IDLE;
  bit      pending_before = 1'b0;
  realtime write_ns, snapshot_ns;
  int      clears = 0;
  int      faults = 0;
  real     block_ns = 0.0;

  initial begin
    real period;
    period = 8.333;
    void'($value$plusargs("period_ns=%f", period));
    block_ns = 1280.0 * period;
  end

  function automatic void fault(string message);
    faults++;
    $display("clear: FAULT at %0.1f ns: %s", $realtime, message);
  endfunction

  // A write sets pending. The first snapshot after it must carry the clear, and CTRL.CLEAR (pending or busy)
  // must read 1 from the write until the clearing block reports done, within one block of its snapshot.
  always @(posedge pclk) begin
    if (!running) begin
      state = IDLE;
    end else begin
      case (state)
        IDLE:
          if (pending && !pending_before) begin
            write_ns = $realtime;
            state    = WAIT_SNAPSHOT;
          end
        WAIT_SNAPSHOT:
          if (capture) begin
            snapshot_ns = $realtime;
            state       = RUNNING;
          end else if (!pending) begin
            fault("CLEAR dropped before a snapshot took it");
            state = IDLE;
          end
        RUNNING:
          if (done) begin
            clears++;
            $display("clear: written at %0.1f ns, taken by the first snapshot after it at %0.1f ns, done at %0.1f ns",
                     write_ns, snapshot_ns, $realtime);
            if ($realtime - snapshot_ns > block_ns)
              fault($sformatf("the clear took %0.1f ns, over a block of %0.1f ns", $realtime - snapshot_ns, block_ns));
            state = IDLE;
          end else if (!busy && !pending && $realtime > snapshot_ns + 30.0) begin
            fault("CTRL.CLEAR fell before the clear was done");
            state = IDLE;
          end
      endcase
    end
    pending_before = pending;
  end

  final begin
    if (clears == 0)
      $display("CLEAR CHECK FAIL: no clear was seen");
    else if (faults != 0)
      $display("CLEAR CHECK FAIL: %0d faults in %0d clears", faults, clears);
    else
      $display("CLEAR CHECK PASS: %0d clears", clears);
  end

endmodule

bind dragonera_ec_tb clear_monitor u_clear_monitor ();
