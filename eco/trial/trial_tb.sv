`timescale 1ns/1ps
// TRIAL register of the metal-only trial change at 0x044, with the resets of each domain alone.
module trial_tb;

  localparam logic [11:0] TRIAL    = 12'h044;
  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] STEP     = 12'h008;
  localparam logic [11:0] IRQ_EN   = 12'h03c;
  localparam logic [31:0] ID_VALUE = 32'h4543_0202;
  localparam int          SEEN_BIT = 3;

  // PORTS
  logic [15:0] tx_sym      = '0;
  logic        tx_valid    = 1'b0;
  logic        rx_clk      = 1'b0;
  logic        rx_rst_n    = 1'b0;
  logic [11:0] adc_data    = '0;
  logic        adc_valid   = 1'b0;
  logic [13:0] us_data;
  logic        us_valid;
  logic        pclk        = 1'b0;
  logic        pclk_rst_n  = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        sym_clk     = 1'b0;
  logic        sym_rst_n   = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

  dragonera_ec dut (
    .tx_sym      (tx_sym),
    .tx_valid    (tx_valid),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .us_data     (us_data),
    .us_valid    (us_valid),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .sym_clk     (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real sym_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", sym_period));
    #1;
    forever #(sym_period / 2.0) sym_clk = ~sym_clk;
  end

  initial begin
    #3.7;
    forever #5.208 rx_clk = ~rx_clk;
  end

  initial begin
    #2.3;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #5.1;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // REPORTING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin
    #200_000;
    fail("watchdog: not done after 200 us");
    finish_run();
  end

  // APB
  // Inputs change 1 ns after a pclk edge, and every access completes in its first access cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_pstrb   = write ? strobe : 4'h0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1)
      fail($sformatf("access to %h not ready", address));
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, value, strobe, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("PSLVERR %b on a write to %h", slverr, address));
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr !== 1'b0 || value !== expected)
      fail($sformatf("%s: read %h with PSLVERR %b from %h, expected %h", what, value, slverr, address, expected));
  endtask

  task automatic expect_error(input logic [11:0] address);
    logic [31:0] value;
    logic        slverr;
    apb_access(1'b0, address, 32'h0, 4'h0, value, slverr);
    if (slverr !== 1'b1 || value !== 32'h0)
      fail($sformatf("read of unmapped %h: PSLVERR %b, data %h", address, slverr, value));
    apb_access(1'b1, address, 32'hffff_ffff, 4'hf, value, slverr);
    if (slverr !== 1'b1)
      fail($sformatf("write to unmapped %h: PSLVERR %b", address, slverr));
  endtask

  // RESETS
  // One domain's reset port for 80 ns, the specification's minimum, then four pclk cycles
  task automatic reset_alone(input bit sym);
    @(posedge pclk);
    #1;
    if (sym)
      sym_rst_n = 1'b0;
    else
      pclk_rst_n = 1'b0;
    #80;
    sym_rst_n  = 1'b1;
    pclk_rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  task automatic send_tx_valid(int cycles);
    @(posedge sym_clk);
    #1;
    tx_valid = 1'b1;
    repeat (cycles) @(posedge sym_clk);
    #1;
    tx_valid = 1'b0;
  endtask

  // TEST
  initial begin
    #100;
    sym_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    pclk_rst_n = 1'b1;
    repeat (4) @(posedge pclk);

    // reset value and the scratch bits
    expect_word(TRIAL, 32'h0, "TRIAL after reset");
    write_word(TRIAL, 32'hffff_fffd, 4'hf);
    expect_word(TRIAL, 32'h5, "TRIAL after a write of all ones but bit 1");
    write_word(TRIAL, 32'h2, 4'b1110);
    expect_word(TRIAL, 32'h5, "TRIAL after a write without byte 0");
    write_word(TRIAL, 32'h2, 4'b0001);
    expect_word(TRIAL, 32'h2, "TRIAL after a write of byte 0 alone");

    // the neighbours stay unmapped, the release's registers are unchanged
    expect_error(12'h040);
    expect_error(12'h048);
    expect_word(ID, ID_VALUE, "ID");
    expect_word(STEP, 32'h4000, "STEP reset value");
    write_word(IRQ_EN, 32'h9, 4'hf);
    expect_word(IRQ_EN, 32'h9, "IRQ_EN");
    expect_word(TRIAL, 32'h2, "TRIAL after the IRQ_EN write");

    // TX_SEEN is set by one cycle of tx_valid and holds
    send_tx_valid(1);
    repeat (4) @(posedge pclk);
    expect_word(TRIAL, 32'ha, "TRIAL after one cycle of tx_valid");
    write_word(TRIAL, 32'h0, 4'hf);
    expect_word(TRIAL, 32'h8, "TRIAL after a write of 0, TX_SEEN is read-only");

    // a pclk reset clears the scratch bits alone, a sym reset TX_SEEN alone
    write_word(TRIAL, 32'h7, 4'hf);
    reset_alone(1'b0);
    expect_word(TRIAL, 32'h8, "TRIAL after a pclk reset");
    write_word(TRIAL, 32'h3, 4'hf);
    reset_alone(1'b1);
    expect_word(TRIAL, 32'h3, "TRIAL after a sym reset");

    // TX_SEEN rises again, within two pclk cycles and the read, after a long burst
    send_tx_valid(40);
    repeat (3) @(posedge pclk);
    expect_word(TRIAL, 32'hb, "TRIAL after a burst of tx_valid");
    expect_word(IRQ_EN, 32'h0, "IRQ_EN after the pclk reset");

    finish_run();
  end

endmodule
