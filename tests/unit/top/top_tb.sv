// Smoke run of the whole top level: block pacing, passes, busy count and the cancelled sample latency.
`timescale 1ns / 1ps
module top_tb #(
  parameter int P = 2
);

  localparam int LATENCY = (P == 1) ? 88 : (P == 2) ? 96 : 104;
  localparam int BLOCKS  = 10;

  // CLOCKS
  logic sym_clk  = 1'b0;
  logic rx_clk   = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;

  always #4.1665 sym_clk = ~sym_clk;
  always #10.0 pclk = ~pclk;

  initial begin
    #2.9;
    forever #5.208 rx_clk = ~rx_clk;
  end

  // PORTS
  logic [15:0] tx_sym    = '0;
  logic        tx_valid  = 1'b0;
  logic        rx_rst_n;
  logic        sym_rst_n;
  logic        pclk_rst_n;
  logic [11:0] adc_data  = '0;
  logic        adc_valid = 1'b0;
  logic [13:0] us_data;
  logic        us_valid;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  dragonera_ec #(.NUM_PARTITIONS(P)) dut (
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
    .apb_pstrb   (4'hf),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sym_clk     (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // STIMULUS
  // Random PAM16 symbols, and an ADC ramp that makes every sample unique.
  int rx_cycle = 0;
  int sample   = 0;
  logic [11:0] sent [4096];

  always @(posedge sym_clk) begin
    tx_valid <= 1'b1;
    tx_sym   <= 16'($urandom);
  end

  always @(posedge rx_clk) begin
    adc_valid <= 1'b0;
    if (rx_rst_n) begin
      rx_cycle <= rx_cycle + 1;
      if (rx_cycle % 16 == 5) begin
        adc_valid    <= 1'b1;
        adc_data     <= 12'(sample * 7 + 1);
        sent[sample] = 12'(sample * 7 + 1);
        sample++;
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= address;
    apb_pwdata <= value;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (!apb_pready) @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  // CHECKS
  int  errors = 0;
  int  blocks = 0;
  int  ops [8];
  int  bin_passes = 0;
  int  subtracts = 0;
  int  busy_reports = 0;
  real last_start = 0.0;
  int  outputs = 0;
  int  exact = 0;
  int  zeros = 0;
  int  underruns = 0;
  int  spacing = 0;

  always @(posedge sym_clk) begin
    if (dut.u_seq.load_pass_start) begin
      if (blocks > 1 && ($realtime - last_start < 1278.5 * 8.333 || $realtime - last_start > 1281.5 * 8.333)) begin
        $display("ERROR block period %0.1f ns", $realtime - last_start);
        errors++;
      end
      last_start = $realtime;
      blocks++;
    end
    if (dut.tf_start) ops[dut.tf_op]++;
    if (dut.bin_start) bin_passes++;
    if (dut.ups_start) subtracts++;
    if (dut.busy_valid) begin
      $display("block %0d busy %0d cycles", blocks, dut.busy_cycles);
      busy_reports++;
      if (dut.busy_cycles > 1216) begin
        $display("ERROR block took %0d cycles", dut.busy_cycles);
        errors++;
      end
    end
  end

  // Write-to-read margin of the output queue, over words written for the
  // sample read, and the subtract start after the load start
  real        written [256];
  logic [1:0] written_tag [256];
  real        margin = 1.0e9;
  int         subtract_start = 0;

  always @(posedge sym_clk) begin
    if (dut.usq_a_en && !dut.usq_clear_busy) begin
      written[dut.usq_a_addr]     = $realtime;
      written_tag[dut.usq_a_addr] = dut.usq_a_wdata[15:14];
    end
    if (dut.ups_start) subtract_start = dut.u_seq.busy_count;
  end

  always @(posedge rx_clk) begin
    if (dut.usq_b_en && dut.u_ups_rx.filled && written_tag[dut.usq_b_addr] == dut.u_ups_rx.read_sample[9:8]) begin
      if ($realtime - written[dut.usq_b_addr] < margin) margin = $realtime - written[dut.usq_b_addr];
    end
  end

  // Start of each pass in the third block, in cycles after the load start
  always @(posedge sym_clk) begin
    if (blocks == 3 && dut.u_seq.pass_start) begin
      $display("pass %0d starts at cycle %0d", dut.u_seq.pass, dut.u_seq.load_pass_start ? 0 : dut.u_seq.busy_count);
    end
  end

  // Initialisation time and snapshot handshake time in sym_clk cycles
  int init_cycles = 0;
  int snap_cycles = 0;
  int snap_longest = 0;

  always @(posedge sym_clk) begin
    if (sym_rst_n && !dut.init_done) init_cycles++;
    if (dut.snap_req) begin
      snap_cycles++;
    end else if (snap_cycles != 0) begin
      if (snap_cycles > snap_longest) snap_longest = snap_cycles;
      snap_cycles = 0;
    end
  end

  // With ENABLE low the output is the ADC sample itself, so each output can
  // be matched to the sample L periods before it.
  always @(posedge rx_clk) begin
    if (rx_rst_n) spacing++;
    if (us_valid) begin
      if (outputs > 0 && spacing != 16) begin
        $display("ERROR us_valid after %0d rx_clk cycles", spacing);
        errors++;
      end
      spacing = 0;
      if (dut.underrun) begin
        underruns++;
      end else if (outputs >= LATENCY && us_data == 14'($signed(sent[outputs - LATENCY]))) begin
        exact++;
      end else if (us_data == 14'd0) begin
        zeros++;
      end else begin
        $display("ERROR output %0d is %0d", outputs, $signed(us_data));
        errors++;
      end
      outputs++;
    end
  end

  initial begin
    sym_rst_n  = 1'b0;
    rx_rst_n   = 1'b0;
    pclk_rst_n = 1'b0;
    #200;
    pclk_rst_n = 1'b1;
    sym_rst_n  = 1'b1;
    #50;
    rx_rst_n = 1'b1;
    wait (busy_reports == BLOCKS);
    #1000;
    $display("blocks %0d, T1 %0d, T2 %0d, T3 %0d, T4 and T5 %0d, bin %0d, subtract %0d, busy reports %0d",
             blocks, ops[1], ops[2], ops[3], ops[6], bin_passes, subtracts, busy_reports);
    $display("outputs %0d, exact %0d, zeros %0d, underruns %0d", outputs, exact, zeros, underruns);
    $display("subtract start %0d cycles after the load start, limit %0d", subtract_start, dut.SUBTRACT_LIMIT);
    $display("FIGURE latency_margin_ns %0.1f", margin);
    $display("initialisation %0d cycles, longest snapshot request %0d cycles", init_cycles, snap_longest);
    if (margin < 166.7) begin
      $display("ERROR output queue margin %0.1f ns is under one sample", margin);
      errors++;
    end
    if (ops[1] != blocks || ops[2] != blocks || ops[3] != blocks || ops[6] != blocks
        || bin_passes != blocks || subtracts != blocks || busy_reports != blocks) begin
      $display("ERROR a pass is missing");
      errors++;
    end
    if (underruns != LATENCY || zeros != P * 64 || exact < (BLOCKS - P - 3) * 64) begin
      $display("ERROR latency: %0d underruns, %0d zeros, %0d exact", underruns, zeros, exact);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
