`timescale 1ns/1ps
// Four-state run of the whole RTL from power-up through reset and several blocks, flagging any unknown bit on a control output.
module reset_x_tb;

  localparam real SYM_PERIOD   = 8.334;
  localparam real RX_PERIOD    = 10.416;
  localparam real PCLK_PERIOD  = 20.0;
  localparam real SCAN_PERIOD  = 40.0;
  localparam int  SETTLE       = 8;       // cycles of an output's clock after its reset ends
  localparam int  RUN_SAMPLES  = 1200;    // ADC samples, about 19 blocks
  localparam int  MIN_SAMPLES  = 1000;    // cancelled samples that must be seen

  logic        sym_clk    = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        pclk       = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        sym_rst_n  = 1'b0;
  logic        rx_rst_n   = 1'b0;
  logic        pclk_rst_n = 1'b0;
  logic [15:0] tx_sym     = '0;
  logic        tx_valid   = 1'b0;
  logic [11:0] adc_data   = '0;
  logic        adc_valid  = 1'b0;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [11:0] paddr      = '0;
  logic [31:0] pwdata     = '0;
  logic [13:0] us_data;
  logic        us_valid;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  // CLOCKS
  initial forever #(SYM_PERIOD / 2.0) sym_clk = ~sym_clk;
  initial begin
    #1.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end
  initial begin
    #2.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // DESIGN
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
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (4'hf),
    .apb_pprot   (3'd0),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .apb_irq     (irq),
    .sym_clk     (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // RESETS
  // Released one after another, each on its own clock, after every clock has run for a while.
  initial begin
    #1000;
    @(negedge pclk) pclk_rst_n = 1'b1;
    #200;
    @(negedge sym_clk) sym_rst_n = 1'b1;
    #200;
    @(negedge rx_clk) rx_rst_n = 1'b1;
  end

  // TRANSMIT SYMBOLS
  always @(posedge sym_clk) begin
    tx_sym   <= #0.5 16'($urandom);
    tx_valid <= #0.5 sym_rst_n;
  end

  // ADC SAMPLES
  // One sample every 16 rx_clk cycles, as the upstream interface gives them.
  int samples = 0;
  initial begin
    wait (rx_rst_n);
    forever begin
      repeat (15) @(posedge rx_clk);
      #0.5 adc_valid = 1'b1;
      adc_data = 12'($urandom);
      @(posedge rx_clk);
      #0.5 adc_valid = 1'b0;
      samples++;
    end
  end

  // APB
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #0.5;
    psel    = 1'b1;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #0.5 penable = 1'b1;
    @(posedge pclk);
    while (!pready) @(posedge pclk);
    #0.5;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // The filter is enabled, and every register and an unmapped address are read in turn.
  initial begin
    wait (rx_rst_n);
    repeat (4) @(posedge pclk);
    transfer(1'b1, 12'h004, 32'h1);
    forever begin
      for (int address = 0; address <= 12'h040; address += 4) begin
        transfer(1'b0, 12'(address), 32'h0);
      end
    end
  end

  // CHECKS
  int unknown = 0;
  int cancelled = 0;
  int sym_cycles = 0;
  int rx_cycles = 0;
  int pclk_cycles = 0;

  task automatic flag(input string name);
    unknown++;
    if (unknown <= 10) begin
      $display("%0t: %s is unknown", $time, name);
    end
  endtask

  // On a netlist with chains, scan_out is the last register of a chain, which need not have a reset.
  always @(posedge sym_clk) begin
    sym_cycles = sym_rst_n ? sym_cycles + 1 : 0;
`ifndef NETLIST
    if (sym_cycles > SETTLE && $isunknown(scan_out)) flag("scan_out");
`endif
  end

  always @(posedge rx_clk) begin
    rx_cycles = rx_rst_n ? rx_cycles + 1 : 0;
    if (rx_cycles > SETTLE) begin
      if ($isunknown(us_valid)) flag("us_valid");
      if ($isunknown(us_data)) flag("us_data");
      if (us_valid === 1'b1) cancelled++;
    end
  end

  always @(posedge pclk) begin
    pclk_cycles = pclk_rst_n ? pclk_cycles + 1 : 0;
    if (pclk_cycles > SETTLE) begin
      if ($isunknown(pready)) flag("apb_pready");
      if ($isunknown(pslverr)) flag("apb_pslverr");
      if ($isunknown(irq)) flag("apb_irq");
      if ($isunknown(prdata)) flag("apb_prdata");
    end
  end

  // VERDICT
  initial begin
    wait (samples == RUN_SAMPLES);
    $display("%0d ADC samples, %0d cancelled samples, %0d unknown outputs", samples, cancelled, unknown);
    if (unknown != 0 || cancelled < MIN_SAMPLES) begin
      $error("control outputs unknown after reset, or too few samples");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
