`timescale 1ns/1ps
// Shift, capture and shift again through the three clock controllers, over every trigger phase.
module occ_tb #(
  parameter real SYM_PERIOD = 8.334,     // 8.333 ns at the bench's 1 ps resolution; 7.576 at the fast grade
  parameter real RX_PERIOD  = 10.416     // 9.470 at the fast grade
);

  localparam real PCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  TRIGGERS    = 600;

  logic sym_clk   = 1'b0;
  logic rx_clk    = 1'b0;
  logic pclk      = 1'b0;
  logic scan_clk  = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic checking  = 1'b0;
  logic sym_tree;
  logic rx_tree;
  logic pclk_tree;

  // CLOCKS
  initial begin
    forever #(SYM_PERIOD / 2.0) sym_clk = ~sym_clk;
  end

  initial begin
    #1.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #2.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // CONTROLLERS
  occ_dut u_dut (
    .sym_clk   (sym_clk),
    .rx_clk    (rx_clk),
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .sym_tree  (sym_tree),
    .rx_tree   (rx_tree),
    .pclk_tree (pclk_tree)
  );

  // PROBES
  occ_probe #(.NAME("sym"), .FUNC_PERIOD(SYM_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) u_probe_sym (
    .tree_clk  (sym_tree),
    .func_clk  (sym_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .checking  (checking)
  );

  occ_probe #(.NAME("rx"), .FUNC_PERIOD(RX_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) u_probe_rx (
    .tree_clk  (rx_tree),
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .checking  (checking)
  );

  occ_probe #(.NAME("pclk"), .FUNC_PERIOD(PCLK_PERIOD), .SCAN_PERIOD(SCAN_PERIOD), .CAPTURE_PULSES(1)) u_probe_pclk (
    .tree_clk  (pclk_tree),
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .checking  (checking)
  );

  // FUNCTIONAL MODE CHECK
  int errors = 0;
  int func_rises [3];
  int tree_rises [3];
  bit counting = 1'b0;

  always @(posedge sym_clk) if (counting) func_rises[0]++;
  always @(posedge rx_clk) if (counting) func_rises[1]++;
  always @(posedge pclk) if (counting) func_rises[2]++;
  always @(posedge sym_tree) if (counting) tree_rises[0]++;
  always @(posedge rx_tree) if (counting) tree_rises[1]++;
  always @(posedge pclk_tree) if (counting) tree_rises[2]++;

  task automatic check_functional();
    for (int index = 0; index < 3; index++) begin
      func_rises[index] = 0;
      tree_rises[index] = 0;
    end
    counting = 1'b1;
    #1000;
    counting = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (tree_rises[index] != func_rises[index] || func_rises[index] < 40) begin
        $display("functional mode: tree %0d rose %0d times for %0d clock edges", index, tree_rises[index],
                 func_rises[index]);
        errors++;
      end
    end
  endtask

  // TESTER
  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  // One pattern: the last shift edge, scan_en falling fall_at ns after it, scan_clk held low for two
  // cycles while sym and rx capture, one scan_clk pulse for the pclk logic, and scan_en rising rise_at
  // ns into that cycle's low phase.
  task automatic capture(input real fall_at, input real rise_at);
    scan_clk = 1'b1;
    if (fall_at < SCAN_PERIOD / 2.0) begin
      #(fall_at);
      scan_en = 1'b0;
      #(SCAN_PERIOD / 2.0 - fall_at);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end else begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(fall_at - SCAN_PERIOD / 2.0);
      scan_en = 1'b0;
      #(SCAN_PERIOD - fall_at);
    end
    #(2.0 * SCAN_PERIOD);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(rise_at);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2.0 - rise_at);
  endtask

  initial begin
    int failures;
    real fall_at;
    real rise_at;

    #200;
    check_functional();

    // Enter test mode with scan_clk low, and wait three scan_clk cycles for the functional gates to close.
    test_mode = 1'b1;
    #(3.0 * SCAN_PERIOD);
    scan_en  = 1'b1;
    checking = 1'b1;
    #(SCAN_PERIOD / 2.0);

    for (int trigger = 0; trigger < TRIGGERS; trigger++) begin
      // The tester lowers scan_en from 2 ns after the last shift edge to the end of that cycle. Earlier
      // falls are left out, because at 7.576 ns the first capture pulse can then follow the end of a
      // shift pulse by less than half a period.
      fall_at = 2.0 + (trigger * 3.7183) - 37.5 * $floor(trigger * 3.7183 / 37.5);
      rise_at = 1.0 + (trigger * 1.9131) - 17.0 * $floor(trigger * 1.9131 / 17.0);
      for (int pulse = 0; pulse < 3; pulse++) begin
        scan_pulse();
      end
      capture(fall_at, rise_at);
    end
    scan_pulse();

    // Leave test mode with scan_clk low.
    checking  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #200;
    check_functional();

    u_probe_sym.report(failures);
    errors += failures;
    u_probe_rx.report(failures);
    errors += failures;
    u_probe_pclk.report(failures);
    errors += failures;
    if (errors != 0) begin
      $display("OCC FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("OCC PASS");
    $finish;
  end

endmodule
