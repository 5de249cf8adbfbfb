// Decimator against the model's samples and output timing.
module ec_dec_tb;
  import ec_pkg::*;

  localparam int CYCLES  = 7000;
  localparam int SAMPLES = CYCLES / DEC_CYCLES;
  localparam int LATENCY = 13;   // cycles from taking the last symbols to dec_valid

  logic        clk;
  logic        rst_n;
  logic [15:0] tx_sym;
  logic        tx_valid;
  logic        dec_early;
  logic        dec_valid;
  logic [15:0] dec_sample;

  ec_dec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_sym     (tx_sym),
    .tx_valid   (tx_valid),
    .dec_early  (dec_early),
    .dec_valid  (dec_valid),
    .dec_sample (dec_sample)
  );

  logic [16:0] stimulus [CYCLES];
  logic [15:0] expected [SAMPLES];
  string       directory;
  int          edge_count;
  int          sample_count;
  int          failures;
  logic        early_seen;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // STIMULUS
  // Word t is driven before edge t, edge 0 being the first one out of reset.
  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/numerics/dec";
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    rst_n    = 1'b0;
    tx_sym   = 16'hffff;
    tx_valid = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < CYCLES; t++) begin
      tx_sym   = stimulus[t][15:0];
      tx_valid = stimulus[t][16];
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (sample_count < SAMPLES) begin
      $display("FAIL %0d samples seen, %0d expected", sample_count, SAMPLES);
      failures++;
    end
    $display("%0d samples, %0d failed", SAMPLES, failures);
    if (failures == 0) begin
      $display("DEC PASS");
    end else begin
      $display("DEC FAIL");
    end
    $finish;
  end

  // CHECKS
  // At edge e the outputs of the cycle before it are sampled; sample j is due
  // in the cycle after edge 20 j + 19 + LATENCY.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dec_valid) begin
        if (!early_seen) begin
          $display("FAIL sample %0d without dec_early the cycle before", sample_count);
          failures++;
        end
        if (edge_count != DEC_CYCLES * sample_count + DEC_CYCLES - 1 + LATENCY + 1) begin
          $display("FAIL sample %0d at edge %0d", sample_count, edge_count);
          failures++;
        end
        if (sample_count < SAMPLES && dec_sample != expected[sample_count]) begin
          $display("FAIL sample %0d is %04x, model %04x", sample_count, dec_sample, expected[sample_count]);
          failures++;
        end
        sample_count++;
      end
      early_seen = dec_early;
      edge_count++;
    end else begin
      edge_count   = 0;
      sample_count = 0;
      failures     = 0;
      early_seen   = 1'b0;
    end
  end

endmodule
