diff --git a/scripts/reset_x_tb.sv b/scripts/reset_x_tb.sv
index 644705f..ba60a2f 100644
--- a/scripts/reset_x_tb.sv
+++ b/scripts/reset_x_tb.sv
@@ -31,6 +31,7 @@ module reset_x_tb;
   logic [31:0] prdata;
   logic        pready;
   logic        pslverr;
+  logic        irq;
   logic [7:0]  scan_out;
 
   // CLOCKS
@@ -67,6 +68,7 @@ module reset_x_tb;
     .apb_prdata  (prdata),
     .apb_pready  (pready),
     .apb_pslverr (pslverr),
+    .apb_irq     (irq),
     .sym_clk     (sym_clk),
     .sym_rst_n   (sym_rst_n),
     .scan_clk    (scan_clk),
@@ -131,7 +133,7 @@ module reset_x_tb;
     repeat (4) @(posedge pclk);
     transfer(1'b1, 12'h004, 32'h1);
     forever begin
-      for (int address = 0; address <= 12'h03c; address += 4) begin
+      for (int address = 0; address <= 12'h040; address += 4) begin
         transfer(1'b0, 12'(address), 32'h0);
       end
     end
@@ -151,9 +153,12 @@ module reset_x_tb;
     end
   endtask
 
+  // On a netlist with chains, scan_out is the last register of a chain, which need not have a reset.
   always @(posedge sym_clk) begin
     sym_cycles = sym_rst_n ? sym_cycles + 1 : 0;
+`ifndef NETLIST
     if (sym_cycles > SETTLE && $isunknown(scan_out)) flag("scan_out");
+`endif
   end
 
   always @(posedge rx_clk) begin
@@ -170,6 +175,7 @@ module reset_x_tb;
     if (pclk_cycles > SETTLE) begin
       if ($isunknown(pready)) flag("apb_pready");
       if ($isunknown(pslverr)) flag("apb_pslverr");
+      if ($isunknown(irq)) flag("apb_irq");
       if ($isunknown(prdata)) flag("apb_prdata");
     end
   end
diff --git a/scripts/scan_shift_tb.sv b/scripts/scan_shift_tb.sv
index 488b757..bc9b971 100644
--- a/scripts/scan_shift_tb.sv
+++ b/scripts/scan_shift_tb.sv
@@ -15,6 +15,7 @@ module scan_shift_tb;
   logic              scan_clk  = 1'b0;
   logic              test_mode = 1'b1;
   logic              scan_en   = 1'b1;
+  logic              pclk_rst_n = 1'b1;
   logic [CHAINS-1:0] scan_in   = '0;
   logic [CHAINS-1:0] scan_out;
   logic [13:0]       us_data;
@@ -22,6 +23,7 @@ module scan_shift_tb;
   logic [31:0]       apb_prdata;
   logic              apb_pready;
   logic              apb_pslverr;
+  logic              apb_irq;
 
   // CLOCKS
   // The functional clocks run throughout, so that each controller's switch settles on the scan side.
@@ -47,7 +49,7 @@ module scan_shift_tb;
     .us_data     (us_data),
     .us_valid    (us_valid),
     .pclk        (pclk),
-    .pclk_rst_n  (1'b1),
+    .pclk_rst_n  (pclk_rst_n),
     .apb_psel    (1'b0),
     .apb_penable (1'b0),
     .apb_pwrite  (1'b0),
@@ -58,6 +60,7 @@ module scan_shift_tb;
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
+    .apb_irq     (apb_irq),
     .sym_clk     (sym_clk),
     .sym_rst_n   (1'b1),
     .scan_clk    (scan_clk),
@@ -89,6 +92,8 @@ module scan_shift_tb;
   int                mismatches [CHAINS];
   int                expected;
   logic              failed;
+  logic              irq_loaded;
+  int                irq_after_exit;
 
   initial begin
     #0.1;
@@ -129,15 +134,42 @@ module scan_shift_tb;
       end
     end
 
+    // INTERRUPT AFTER THE TEST
+    // Ones in every chain set the status flags, IRQ_EN and the interrupt register. The exit sequence of
+    // the test-control note ends with a pclk reset of two cycles, after which apb_irq must stay low.
+    scan_in = '1;
+    repeat (longest) begin
+      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
+      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
+    end
+    irq_loaded = apb_irq;
+
+    #(SCAN_PERIOD / 4.0) scan_en = 1'b0;
+    #(SCAN_PERIOD / 4.0) test_mode = 1'b0;
+    #(3 * SCAN_PERIOD);
+    @(posedge pclk);
+    #1 pclk_rst_n = 1'b0;
+    repeat (2) @(posedge pclk);
+    #1 pclk_rst_n = 1'b1;
+    irq_after_exit = 0;
+    repeat (16) begin
+      @(posedge pclk);
+      #1;
+      if (apb_irq !== 1'b0)
+        irq_after_exit++;
+    end
+    $display("apb_irq: %b after ones were loaded, not low in %0d of 16 pclk cycles after the exit reset",
+             irq_loaded, irq_after_exit);
+
     // VERDICT
-    failed = 0;
+    failed = (irq_loaded !== 1'b1) || (irq_after_exit != 0);
     for (int chain = 0; chain < CHAINS; chain++) begin
       $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
                compared[chain], mismatches[chain]);
       failed |= (mismatches[chain] != 0) || (compared[chain] < EXTRA_CYCLES);
     end
     if (failed) begin
-      $error("scan shift mismatches");
+      $error("scan shift mismatches, or apb_irq wrong before or after the exit reset");
       $display("SCAN SHIFT FAIL");
     end else begin
       $display("SCAN SHIFT PASS");
diff --git a/tb/dragonera_ec_tb.sv b/tb/dragonera_ec_tb.sv
index 6e07a75..2976026 100644
--- a/tb/dragonera_ec_tb.sv
+++ b/tb/dragonera_ec_tb.sv
@@ -24,6 +24,7 @@ module dragonera_ec_tb;
   logic [31:0] apb_prdata;
   logic        apb_pready;
   logic        apb_pslverr;
+  logic        apb_irq;
   logic        sym_clk;
   logic        sym_rst_n;
   logic        scan_clk;
@@ -53,6 +54,7 @@ module dragonera_ec_tb;
     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
+    .apb_irq     (apb_irq),
     .sym_clk     (sym_clk),
     .sym_rst_n   (sym_rst_n),
     .scan_clk    (scan_clk),
@@ -101,6 +103,7 @@ module dragonera_ec_tb;
   task automatic finish_run();
     $display("checked %0d us_valid pulses: %0d exact words, %0d zero words in reset windows", pulse_count,
              exact_count, zero_count);
+    $display("checked apb_irq at %0d STATUS reads", irq_reads);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -227,6 +230,7 @@ module dragonera_ec_tb;
   int          adc_sent     = 0;       // samples driven so far
   int          adc_bus      = -1;      // index of the sample on the port
   int          adc_phase    = 7;
+  int          adc_pause    = 0;       // extra rx_clk cycles before the next sample
   bit          adc_resync   = 1'b0;
   bit          adc_on       = 1'b1;
   bit          adc_case     = 1'b0;
@@ -266,7 +270,8 @@ module dragonera_ec_tb;
         adc_valid <= 1'b1;
         adc_bus   <= adc_sent;
         adc_sent++;
-        adc_phase  = RX_PER_SAMPLE - 1;
+        adc_phase  = RX_PER_SAMPLE - 1 + adc_pause;
+        adc_pause  = 0;
         adc_resync = 1'b0;
       end else begin
         adc_phase--;
@@ -395,6 +400,7 @@ module dragonera_ec_tb;
   logic        us_valid_early;
   logic [31:0] prdata_early;
   logic        pslverr_early;
+  logic        irq_early;
 
   always @(posedge rx_clk) begin
     #1;
@@ -409,9 +415,11 @@ module dragonera_ec_tb;
     #1;
     prdata_early  = apb_prdata;
     pslverr_early = apb_pslverr;
+    irq_early     = apb_irq;
     #(PCLK_PERIOD_NS * 0.75 - 1.0);
-    if (!test_active && pclk_rst_n === 1'b1 && (apb_prdata !== prdata_early || apb_pslverr !== pslverr_early))
-      fail("apb_prdata or apb_pslverr changed away from a rising edge of pclk");
+    if (!test_active && pclk_rst_n === 1'b1 && (apb_prdata !== prdata_early || apb_pslverr !== pslverr_early
+                                                || apb_irq !== irq_early))
+      fail("apb_prdata, apb_pslverr or apb_irq changed away from a rising edge of pclk");
   end
 
   initial begin
@@ -544,6 +552,77 @@ module dragonera_ec_tb;
       fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, value, address, expected, mask));
   endtask
 
+  // INTERRUPT MONITOR
+  // irq_enables follows the IRQ_EN writes that the design accepts. apb_irq is registered from the flags and
+  // enables as they stood before a pclk edge, as is the read data of a transfer whose setup phase ends on
+  // that edge, so after the setup edge of a STATUS read apb_irq must equal the read's enabled flags. It may
+  // fall only on the edge after a write to STATUS or IRQ_EN, or at once in a pclk reset. As for us_valid, a
+  // power-up state is judged from the second edge in reset on.
+  logic [3:0] irq_enables  = '0;
+  int         irq_reads    = 0;      // STATUS reads at which apb_irq was judged
+  bit         irq_write    = 1'b0;   // a write to STATUS or IRQ_EN ended on the last pclk edge
+  logic       irq_last     = 1'b0;   // apb_irq 1 ns after the last pclk edge
+  int         pclk_reset_edges = 0;
+
+  function automatic bit apb_at(logic [11:0] address);
+    return apb_psel === 1'b1 && apb_paddr[11:2] === address[11:2];
+  endfunction
+
+  always @(posedge pclk) begin
+    logic [3:0] enables;
+    bit         status_read;
+    bit         enable_read;
+    bit         written;
+
+    enables     = irq_enables;
+    status_read = apb_at(REG_STATUS) && apb_penable === 1'b0 && apb_pwrite === 1'b0;
+    enable_read = apb_at(REG_IRQ_EN) && apb_penable === 1'b0 && apb_pwrite === 1'b0;
+    written     = irq_write;
+    irq_write   = apb_penable === 1'b1 && apb_pwrite === 1'b1 && (apb_at(REG_STATUS) || apb_at(REG_IRQ_EN));
+    if (apb_at(REG_IRQ_EN) && apb_penable === 1'b1 && apb_pwrite === 1'b1 && apb_pstrb[0] === 1'b1
+        && apb_pslverr === 1'b0)
+      irq_enables = apb_pwdata[3:0];
+    if (pclk_rst_n !== 1'b1) begin
+      irq_enables = '0;
+      pclk_reset_edges++;
+    end else begin
+      pclk_reset_edges = 0;
+    end
+
+    #1;
+    if (test_active || pclk_rst_n !== 1'b1) begin
+      if (!test_active && pclk_reset_edges > 1 && apb_irq !== 1'b0)
+        fail($sformatf("apb_irq %b in a pclk reset", apb_irq));
+    end else begin
+      if ($isunknown(apb_irq))
+        fail("apb_irq unknown");
+      if (irq_last === 1'b1 && apb_irq === 1'b0 && !written)
+        fail("apb_irq fell on a pclk edge that followed no write to STATUS or IRQ_EN");
+      if (status_read && apb_pslverr === 1'b0) begin
+        irq_reads++;
+        if (apb_irq !== |(apb_prdata[3:0] & enables))
+          fail($sformatf("apb_irq %b after the read of STATUS %h with IRQ_EN %h", apb_irq, apb_prdata, enables));
+      end
+      if (enable_read && apb_pslverr === 1'b0 && apb_prdata !== {28'h0, enables})
+        fail($sformatf("IRQ_EN reads %h, %h was written", apb_prdata, enables));
+    end
+    irq_last = apb_irq;
+  end
+
+  always @(negedge pclk_rst_n) begin
+    if ($realtime > 1.0) begin
+      irq_enables = '0;
+      #0.1;
+      if (!test_active && apb_irq !== 1'b0)
+        fail("apb_irq did not fall at once in a pclk reset");
+    end
+  end
+
+  task automatic expect_irq(logic level, string what);
+    if (apb_irq !== level)
+      fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, level));
+  endtask
+
   // SEQUENCING HELPERS
   task automatic wait_samples(int count);
     int target;
@@ -1021,6 +1100,11 @@ module dragonera_ec_tb;
     apb_expect(REG_DELTA, 32'h0000_00cd, 32'hffff_ffff, "DELTA after a write of byte 0 alone");
     apb_access(1'b1, REG_CTRL, 32'h0000_0003, 4'b1110, 1'b0, value, slverr);
     apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a write without byte 0");
+    apb_access(1'b1, REG_IRQ_EN, 32'h0000_000f, 4'b1110, 1'b0, value, slverr);
+    apb_expect(REG_IRQ_EN, 32'h0, 32'hffff_ffff, "IRQ_EN after a write without byte 0");
+    apb_access(1'b1, REG_IRQ_EN, 32'hffff_fff6, 4'b0001, 1'b0, value, slverr);
+    apb_expect(REG_IRQ_EN, 32'h6, 32'hffff_ffff, "IRQ_EN after a write of byte 0 alone");
+    apb_write(REG_IRQ_EN, 32'h0);
     apb_write(REG_STEP, 32'h0000_4000);
     apb_write(REG_DELTA, 32'h0000_0010);
 
@@ -1028,7 +1112,7 @@ module dragonera_ec_tb;
     apb_expect(12'h00a, 32'h0000_4000, 32'hffff_ffff, "STEP read at offset 0x00A");
 
     // unmapped addresses: PSLVERR, read data 0, no effect
-    for (int address = 12'h03c; address < 4096; address += 4) begin
+    for (int address = 12'h040; address < 4096; address += 4) begin
       apb_access(1'b0, address[11:0], 32'h0, 4'h0, 1'b0, value, slverr);
       if (slverr !== 1'b1 || value !== 32'h0)
         fail($sformatf("read of unmapped %h: PSLVERR %b, data %h", address, slverr, value));
@@ -1127,15 +1211,8 @@ module dragonera_ec_tb;
     apb_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_OVERRUN, "STATUS.OVERRUN before an early sample");
     begin
       int early;
-      int sent;
-      check_mode = CHECK_NONE;
-      allow_gap(0, 4);
-      sent = adc_sent;
-      while (adc_sent == sent)
-        @(posedge rx_clk);
-      #1;
-      adc_phase = 7;
-      early     = adc_sent;
+      early_sample();
+      early = adc_sent;
       wait_samples(4);
       if (us_valid_seen[early % HISTORY])
         fail($sformatf("sample %0d, 8 rx_clk cycles after the one before, was answered", early));
@@ -1147,9 +1224,210 @@ module dragonera_ec_tb;
     apb_write(REG_STATUS, 32'h1 << STATUS_OVERRUN);
     apb_expect(REG_OVERRUN_COUNT, 32'h0, 32'hffff_ffff, "OVERRUN_COUNT after clearing its flag");
 
+    test_interrupt();
     finish_run();
   endtask
 
+  task automatic early_sample();
+    int sent;
+    check_mode = CHECK_NONE;
+    allow_gap(0, 4);
+    sent = adc_sent;
+    while (adc_sent == sent)
+      @(posedge rx_clk);
+    #1;
+    adc_phase = 7;
+  endtask
+
+  // INTERRUPT
+  // Flags are raised from the ports: a slip by a pause of three sample periods in the ADC samples,
+  // underruns by a sym reset alone, an overrun by an early sample, and a restart, with underruns, by an
+  // rx reset alone.
+  localparam int EVENTS_AFTER_RESET = MAX_LATENCY + (NUM_PARTITIONS + 4) * BLOCK_SAMPLES;   // samples
+
+  task automatic raise_flag(int flag);
+    case (flag)
+      STATUS_SLIP: adc_pause = 3 * RX_PER_SAMPLE;
+      STATUS_OVERRUN: early_sample();
+      STATUS_UNDERRUN: begin
+        allow_gap(EVENTS_AFTER_RESET, 0);
+        pulse_sym_reset();
+      end
+      default: begin
+        allow_gap(EVENTS_AFTER_RESET, 4);
+        pulse_rx_reset();
+      end
+    endcase
+  endtask
+
+  task automatic wait_flag(int flag, int timeout_samples, string what);
+    logic [31:0] status;
+    int          target;
+    target = adc_sent + timeout_samples;
+    do
+      apb_read(REG_STATUS, status);
+    while (!status[flag] && adc_sent < target);
+    if (!status[flag])
+      fail($sformatf("%s: STATUS bit %0d not set within %0d samples", what, flag, timeout_samples));
+  endtask
+
+  // A write to IRQ_EN or STATUS leaves apb_irq as it was at the end of the access phase, and apb_irq takes
+  // its new level on the next pclk edge.
+  task automatic write_irq(logic [11:0] address, logic [3:0] value, logic level_held, logic level_next,
+                           string what);
+    apb_write(address, {28'h0, value});
+    expect_irq(level_held, {what, ", at the end of the write"});
+    @(posedge pclk);
+    #1;
+    expect_irq(level_next, {what, ", one pclk cycle after the write"});
+  endtask
+
+  // One flag with its enable clear, then with its enable written while the flag is set, and the W1C of
+  // that last enabled flag. Then the flag raised again with its enable set alone, and the enable
+  // cleared while the flag is set. An rx reset also sets UNDERRUN, which is left disabled for RESTART.
+  task automatic check_flag(int flag, string name);
+    logic [3:0] enable;
+    logic [3:0] others;
+    bit         reset;
+    int         timeout;
+
+    enable  = 4'h1 << flag;
+    others  = flag == STATUS_RESTART ? 4'h5 : ~enable;
+    reset   = flag == STATUS_UNDERRUN || flag == STATUS_RESTART;
+    timeout = flag == STATUS_SLIP ? 3 * BLOCK_SAMPLES : 2 * BLOCK_SAMPLES;
+
+    write_irq(REG_IRQ_EN, others, 1'b0, 1'b0, {name, " disabled alone"});
+    raise_flag(flag);
+    wait_flag(flag, timeout, name);
+    expect_irq(1'b0, {name, " set with its enable clear"});
+    write_irq(REG_IRQ_EN, enable, 1'b0, 1'b1, {name, " enabled while set"});
+    if (reset)
+      wait_samples(EVENTS_AFTER_RESET);
+    write_irq(REG_STATUS, enable, 1'b1, 1'b0, {"W1C of ", name, ", the last enabled flag"});
+    clear_status();
+
+    raise_flag(flag);
+    wait_flag(flag, timeout, name);
+    expect_irq(1'b1, {name, " set with its enable set"});
+    write_irq(REG_IRQ_EN, 4'h0, 1'b1, 1'b0, {name, " disabled while set"});
+    if (reset)
+      wait_samples(EVENTS_AFTER_RESET);
+    clear_status();
+    apb_expect(REG_STATUS, 32'h0, STATUS_STICKY, {"STATUS after the checks of ", name});
+  endtask
+
+  // W1C of UNDERRUN against the underruns that follow an rx reset, one for every ADC sample. A read of
+  // UNDERRUN_COUNT set up straight after each W1C gives the number of events in the W1C's own cycle, and
+  // apb_irq after its setup edge must equal it: an event and the W1C of its flag in one cycle leave the flag
+  // set and apb_irq high. The W1C is stepped by one pclk cycle from an ADC sample over 12 cycles, more than
+  // the 8.3 pclk cycles between events, twice.
+  localparam int CLEAR_STEPS  = 12;
+  localparam int CLEAR_ROUNDS = 2 * CLEAR_STEPS;
+
+  task automatic clear_against_events();
+    logic [31:0] count;
+    logic [31:0] unused;
+    logic        slverr;
+    logic        irq_write_end;
+    logic        irq_read_setup;
+    int          kept;
+
+    write_irq(REG_IRQ_EN, 4'h1 << STATUS_UNDERRUN, 1'b0, 1'b0, "UNDERRUN enabled alone");
+    raise_flag(STATUS_RESTART);
+    wait_flag(STATUS_UNDERRUN, BLOCK_SAMPLES, "underruns after an rx reset");
+    kept = 0;
+    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
+      int sent;
+      sent = adc_sent;
+      while (adc_sent == sent)
+        @(posedge pclk);
+      repeat (round % CLEAR_STEPS) @(posedge pclk);
+      apb_access(1'b1, REG_STATUS, 32'h1 << STATUS_UNDERRUN, 4'hf, 1'b0, unused, slverr);
+      irq_write_end = apb_irq;
+      apb_setup(1'b0, REG_UNDERRUN_COUNT, 32'h0);
+      @(posedge pclk);
+      #1;
+      count          = apb_prdata;
+      slverr         = apb_pslverr;
+      irq_read_setup = apb_irq;
+      apb_penable    = 1'b1;
+      @(posedge pclk);
+      #1;
+      apb_psel    = 1'b0;
+      apb_penable = 1'b0;
+      if (slverr !== 1'b0 || count > 1)
+        fail($sformatf("UNDERRUN_COUNT %0d (PSLVERR %b) one cycle after the W1C of its flag", count, slverr));
+      else if (irq_read_setup !== count[0])
+        fail($sformatf("apb_irq %b one cycle after the W1C of UNDERRUN, with %0d underruns in the W1C's cycle",
+                       irq_read_setup, count));
+      else if (irq_write_end === 1'b1 && count == 1)
+        kept++;
+    end
+    $display("apb_irq stayed high through %0d of %0d W1C of UNDERRUN that met an underrun", kept, CLEAR_ROUNDS);
+    if (kept == 0)
+      fail("no W1C of UNDERRUN met an underrun in its cycle");
+    wait_samples(EVENTS_AFTER_RESET);
+    apb_write(REG_STATUS, 32'h1 << STATUS_UNDERRUN);
+    apb_write(REG_IRQ_EN, 32'h0);
+    apb_expect(REG_STATUS, 32'h1 << STATUS_RESTART, STATUS_STICKY, "STATUS once the underruns are over");
+  endtask
+
+  // Each reset alone while apb_irq is high, with a transfer set up in the first pclk cycle after it ends.
+  // The sym and rx resets keep the flags, IRQ_EN and apb_irq, and the transfer is served. The pclk reset
+  // clears them at once, and the transfer is refused.
+  task automatic resets_with_irq();
+    logic [31:0] value;
+    logic        slverr;
+
+    write_irq(REG_IRQ_EN, 4'h1 << STATUS_RESTART, 1'b0, 1'b1, "RESTART enabled while set");
+
+    allow_gap(EVENTS_AFTER_RESET, 0);
+    pulse_sym_reset();
+    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, value, slverr);
+    if (slverr !== 1'b0 || !value[STATUS_RESTART])
+      fail($sformatf("STATUS %h (PSLVERR %b) in the first pclk cycle after a sym reset", value, slverr));
+    apb_expect(REG_IRQ_EN, 32'h1 << STATUS_RESTART, 32'hffff_ffff, "IRQ_EN after a sym reset");
+    expect_irq(1'b1, "after a sym reset");
+
+    wait_samples(BLOCK_SAMPLES);
+    allow_gap(EVENTS_AFTER_RESET, 4);
+    pulse_rx_reset();
+    apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, value, slverr);
+    if (slverr !== 1'b0 || !value[STATUS_RESTART])
+      fail($sformatf("STATUS %h (PSLVERR %b) in the first pclk cycle after an rx reset", value, slverr));
+    apb_expect(REG_IRQ_EN, 32'h1 << STATUS_RESTART, 32'hffff_ffff, "IRQ_EN after an rx reset");
+    expect_irq(1'b1, "after an rx reset");
+
+    wait_samples(EVENTS_AFTER_RESET);
+    expect_irq(1'b1, "before a pclk reset");
+    pclk_rst_n = 1'b0;
+    #1;
+    expect_irq(1'b0, "1 ns into a pclk reset");
+    #(PCLK_RESET_NS);
+    @(posedge pclk);
+    #1;
+    pclk_rst_n = 1'b1;
+    apb_access(1'b1, REG_IRQ_EN, 32'hf, 4'hf, 1'b1, value, slverr);
+    if (slverr !== 1'b1)
+      fail("no PSLVERR on the IRQ_EN write in the first cycle after a pclk reset");
+    apb_expect(REG_IRQ_EN, 32'h0, 32'hffff_ffff, "IRQ_EN after a pclk reset");
+    apb_expect(REG_STATUS, 32'h0, STATUS_STICKY, "STATUS after a pclk reset");
+    expect_irq(1'b0, "after a pclk reset");
+  endtask
+
+  task automatic test_interrupt();
+    clear_status();
+    apb_write(REG_IRQ_EN, 32'h0);
+    apb_expect(REG_STATUS, 32'h0, STATUS_STICKY, "STATUS before the interrupt checks");
+    expect_irq(1'b0, "with every flag clear");
+    check_flag(STATUS_SLIP, "SLIP");
+    check_flag(STATUS_OVERRUN, "OVERRUN");
+    check_flag(STATUS_UNDERRUN, "UNDERRUN");
+    check_flag(STATUS_RESTART, "RESTART");
+    clear_against_events();
+    resets_with_irq();
+  endtask
+
   // Steady traffic with a zero replica: every sample must come back exactly, at one latency.
   task automatic test_passthrough_steady();
     start_passthrough(1'b1, 16'h0);
@@ -1330,6 +1608,7 @@ module dragonera_ec_tb;
     bit          full;
 
     start_passthrough(1'b1, 16'h0);
+    apb_write(REG_IRQ_EN, 32'hf);
     wait_samples(6 * BLOCK_SAMPLES);
     for (int round = 0; round < repeats; round++) begin
       int step;
@@ -1356,6 +1635,7 @@ module dragonera_ec_tb;
 
       // The pclk registers are the only copy: they keep their values, and the datapath takes them.
       expect_configuration(32'h1, 32'h0, "after a sym reset");
+      apb_expect(REG_IRQ_EN, 32'hf, 32'hffff_ffff, "IRQ_EN after a sym reset");
       expect_readback_cleared("after a sym reset");
       wait_init_done(4 * BLOCK_SAMPLES);
       if (!full)
@@ -1420,6 +1700,7 @@ module dragonera_ec_tb;
     logic [31:0] status;
 
     start_passthrough(1'b1, 16'h0);
+    apb_write(REG_IRQ_EN, 32'hf);
     wait_samples(6 * BLOCK_SAMPLES);
     for (int round = 0; round < repeats; round++) begin
       int zeros_before;
@@ -1505,6 +1786,7 @@ module dragonera_ec_tb;
     for (int round = 0; round < repeats; round++) begin
       bit readback;
       readback = round >= PCLK_STEPS;
+      apb_write(REG_IRQ_EN, 32'hf);
       if (!readback) begin
         wait_rx_block_start(round);
         #($urandom_range(0, 8000) / 1000.0);
@@ -1537,6 +1819,7 @@ module dragonera_ec_tb;
         fail("no PSLVERR on the transfer in the first cycle after a pclk reset");
       apb_expect(REG_STEP, 32'h4000, 32'hffff_ffff, "STEP after a pclk reset and a refused write");
       apb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after a pclk reset");
+      apb_expect(REG_IRQ_EN, 32'h0, 32'hffff_ffff, "IRQ_EN after a pclk reset");
       if (readback) begin
         int polls;
         polls = 0;
@@ -1825,7 +2108,7 @@ module dragonera_ec_tb;
   endtask
 
   // Enter test mode, flush the chains, then patterns of shift, capture and shift that count the tree edges
-  // at the ports; leave test mode with every reset asserted.
+  // at the ports; leave test mode through the exit reset of the pclk logic, then assert every reset.
   task automatic run_test_mode();
     bit chains;
 
@@ -1857,6 +2140,8 @@ module dragonera_ec_tb;
     if (chains && scan_out !== 8'hff)
       fail($sformatf("scan_out %h after %0d shift edges of ones, neither tied low nor eight chains", scan_out,
                      CHAIN_FLUSH));
+    if (chains && apb_irq !== 1'b1)
+      fail($sformatf("apb_irq %b with ones in the flags, IRQ_EN and the interrupt register", apb_irq));
 
     // PATTERNS
     // Shifting moves chain data through the registers once the chains are stitched, so the port checks
@@ -1894,6 +2179,25 @@ module dragonera_ec_tb;
       scan_clk = 1'b0;
       #(SCAN_PERIOD_NS / 2.0);
       $display("%0d patterns in test mode", pattern_count);
+
+      // LAST LOAD
+      // IRQ_EN is written on the pclk tree while STATUS.RESTART is set, so apb_irq is high when test mode ends.
+      for (int shift_cycle = 0; shift_cycle < 3; shift_cycle++) begin
+        if (shift_cycle == 0) begin
+          apb_setup(1'b1, REG_IRQ_EN, 32'hf);
+        end else if (shift_cycle == 1) begin
+          apb_penable = 1'b1;
+        end else begin
+          apb_psel    = 1'b0;
+          apb_penable = 1'b0;
+        end
+        #(SCAN_PERIOD_NS / 2.0);
+        scan_clk = 1'b1;
+        #(SCAN_PERIOD_NS / 2.0);
+        scan_clk = 1'b0;
+      end
+      if (apb_irq !== 1'b1)
+        fail($sformatf("apb_irq %b after IRQ_EN was written in test mode with STATUS.RESTART set", apb_irq));
       for (int eighth = 0; eighth < 8; eighth++) begin
         if (!fall_in_cycle[eighth] || !fall_in_sym[eighth] || !fall_in_rx[eighth])
           fail($sformatf("no scan_en fall in eighth %0d of cycle 0 (%b), of sym_clk (%b) or of rx_clk (%b)", eighth,
@@ -1902,6 +2206,7 @@ module dragonera_ec_tb;
     end
 
     // LEAVE
+    // The exit sequence of the test-control note ends with a pclk reset, after which apb_irq must be low.
     adc_valid   = 1'b0;
     apb_psel    = 1'b0;
     apb_penable = 1'b0;
@@ -1909,6 +2214,17 @@ module dragonera_ec_tb;
     #(SCAN_PERIOD_NS / 2.0);
     test_mode = 1'b0;
     #(3.0 * SCAN_PERIOD_NS);
+    pclk_rst_n = 1'b0;
+    #(PCLK_RESET_NS);
+    @(posedge pclk);
+    #1;
+    pclk_rst_n = 1'b1;
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      if (apb_irq !== 1'b0)
+        fail($sformatf("apb_irq %b %0d pclk cycles after the exit reset", apb_irq, cycle));
+      @(posedge pclk);
+      #1;
+    end
     sym_rst_n  = 1'b0;
     rx_rst_n   = 1'b0;
     pclk_rst_n = 1'b0;
diff --git a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
index dfb3380..120d832 100644
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -35,6 +35,7 @@ package ec_tb_pkg;
   localparam logic [11:0] REG_COEF_STATUS    = 12'h030;
   localparam logic [11:0] REG_COEF_RE        = 12'h034;
   localparam logic [11:0] REG_COEF_IM        = 12'h038;
+  localparam logic [11:0] REG_IRQ_EN         = 12'h03c;
 
   // CTRL fields
   localparam int CTRL_ENABLE = 0;
@@ -50,7 +51,7 @@ package ec_tb_pkg;
   localparam logic [31:0] STATUS_STICKY = 32'h0000_000f;
 
   // ID: block code, register map version, partitions
-  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h01, 8'(NUM_PARTITIONS)};
+  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h02, 8'(NUM_PARTITIONS)};
 
   // COEF fields
   localparam int COEF_SEL_BIN       = 0;   // bits 5:0
@@ -71,7 +72,7 @@ package ec_tb_pkg;
   } reg_info_t;
 
   function automatic int register_count();
-    return 15;
+    return 16;
   endfunction
 
   function automatic reg_info_t register_info(int index);
@@ -91,13 +92,14 @@ package ec_tb_pkg;
       11: info = '{"COEF_SEL",       REG_COEF_SEL,       REG_CMD, 32'h0000_0000, 32'hffff_ffff, 32'h33f};
       12: info = '{"COEF_STATUS",    REG_COEF_STATUS,    REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
       13: info = '{"COEF_RE",        REG_COEF_RE,        REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
-      default: info = '{"COEF_IM",   REG_COEF_IM,        REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
+      14: info = '{"COEF_IM",        REG_COEF_IM,        REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
+      default: info = '{"IRQ_EN",    REG_IRQ_EN,         REG_RW,  32'h0000_0000, 32'hffff_ffff, 32'hf};
     endcase
     return info;
   endfunction
 
   function automatic bit is_mapped(logic [11:0] address);
-    return address < 12'h03c;
+    return address < 12'h040;
   endfunction
 
   // SAMPLE FORMATS
