`timescale 1ns/1ps
// Shifts a pseudo-random pattern through the eight scan chains of the netlist and compares each scan output with its input one chain length earlier.
module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam int  EXTRA_CYCLES  = 128;  // compared beyond the longest chain
  localparam real SCAN_PERIOD   = 40.0;
  localparam real SYM_PERIOD    = 8.334;
  localparam real RX_PERIOD     = 10.416;
  localparam real PCLK_PERIOD   = 20.0;

  logic              sym_clk   = 1'b0;
  logic              rx_clk    = 1'b0;
  logic              pclk      = 1'b0;
  logic              scan_clk  = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic              pclk_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;
  logic [13:0]       us_data;
  logic              us_valid;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              apb_irq;

  // CLOCKS
  // The functional clocks run throughout, so that each controller's switch settles on the scan side.
  initial forever #(SYM_PERIOD / 2.0) sym_clk = ~sym_clk;
  initial begin
    #1.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end
  initial begin
    #2.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  // In test mode the reset ports reach the flops directly, so they are held inactive while shifting.
  dragonera_ec dut (
    .tx_sym      (16'd0),
    .tx_valid    (1'b0),
    .rx_clk      (rx_clk),
    .rx_rst_n    (1'b1),
    .adc_data    (12'd0),
    .adc_valid   (1'b0),
    .us_data     (us_data),
    .us_valid    (us_valid),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .sym_clk     (sym_clk),
    .sym_rst_n   (1'b1),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  string lengths;

  initial begin
    if (!$value$plusargs("chain_lengths=%s", lengths) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                length[4], length[5], length[6], length[7]) != CHAINS) begin
      $error("eight chain lengths are needed in +chain_lengths=L0,...,L7");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
  end

  // SHIFT
  logic [15:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] history [$];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                expected;
  logic              failed;
  logic              irq_loaded;
  int                irq_after_exit;

  initial begin
    #0.1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 16'hace1 + 16'(chain * 7919);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Let the controllers' synchronizers flush before the first shift edge.
    #(40 * PCLK_PERIOD);

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        scan_in[chain] = lfsr[chain][0];
      end
      history.push_back(scan_in);

      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;

      // After rising edge n, the last flop of a chain of length L holds the bit shifted in at edge n - L + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = cycle - length[chain] + 1;
        if (expected >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== history[expected][chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: edge %0d gave %b, expected %b", chain, cycle, scan_out[chain],
                       history[expected][chain]);
            end
          end
        end
      end
    end

    // INTERRUPT AFTER THE TEST
    // Ones in every chain set the status flags, IRQ_EN and the interrupt register. The exit sequence of
    // the test-control note ends with a pclk reset of two cycles, after which apb_irq must stay low.
    scan_in = '1;
    repeat (longest) begin
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end
    irq_loaded = apb_irq;

    #(SCAN_PERIOD / 4.0) scan_en = 1'b0;
    #(SCAN_PERIOD / 4.0) test_mode = 1'b0;
    #(3 * SCAN_PERIOD);
    @(posedge pclk);
    #1 pclk_rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    #1 pclk_rst_n = 1'b1;
    irq_after_exit = 0;
    repeat (16) begin
      @(posedge pclk);
      #1;
      if (apb_irq !== 1'b0)
        irq_after_exit++;
    end
    $display("apb_irq: %b after ones were loaded, not low in %0d of 16 pclk cycles after the exit reset",
             irq_loaded, irq_after_exit);

    // VERDICT
    failed = (irq_loaded !== 1'b1) || (irq_after_exit != 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      failed |= (mismatches[chain] != 0) || (compared[chain] < EXTRA_CYCLES);
    end
    if (failed) begin
      $error("scan shift mismatches, or apb_irq wrong before or after the exit reset");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
