// Unit testbench of the reciprocal over every bin denominator against the bin model.
`timescale 1ns / 1ps
module ec_bin_recip_tb;

  localparam int DENOMINATORS = 2 * 65535 + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // DUT SIGNALS
  logic [5:0]  valid = '0;
  logic [15:0] power = '0;
  logic [15:0] delta = '0;
  logic [15:0] reciprocal;
  logic [4:0]  shift;

  ec_bin_recip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (valid),
    .power      (power),
    .delta      (delta),
    .reciprocal (reciprocal),
    .shift      (shift)
  );

  // CHECK
  logic [20:0] expected [DENOMINATORS];
  logic        result_valid = 1'b0;    // stage 6 holds a lane
  int          received = 0;
  int          errors = 0;
  int          largest = 0;
  int          largest_count = 0;

  always_ff @(posedge clk) begin
    result_valid <= valid[5];
  end

  always @(negedge clk) begin
    if (result_valid) begin
      if ({shift, reciprocal} !== expected[received]) begin
        if (errors < 8) begin
          $display("ERROR: denominator %0d gives y1 %0d, n %0d, the model %0d, %0d", received, reciprocal, shift,
                   expected[received][15:0], expected[received][20:16]);
        end
        errors++;
      end
      if (int'(reciprocal) > largest) begin
        largest = int'(reciprocal);
        largest_count = 0;
      end
      if (int'(reciprocal) == largest) begin
        largest_count++;
      end
      received++;
    end
  end

  // STIMULUS
  // Lanes follow each other as in a bin pass, with an idle cycle after every seventh so that every stage
  // also has to hold. The sum is split between the two inputs so that both reach 0xffff.
  initial begin
    string expected_file;
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("ERROR: no +expected=FILE");
      $finish;
    end
    $readmemh(expected_file, expected);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int denominator = 0; denominator < DENOMINATORS; denominator++) begin
      @(negedge clk);
      power = 16'(denominator / 2);
      delta = 16'(denominator - denominator / 2);
      valid = {valid[4:0], 1'b1};
      if (denominator % 7 == 6) begin
        @(negedge clk);
        power = $urandom();
        delta = $urandom();
        valid = {valid[4:0], 1'b0};
      end
    end
    repeat (8) begin
      @(negedge clk);
      valid = {valid[4:0], 1'b0};
    end

    if (received != DENOMINATORS) begin
      $display("ERROR: %0d results for %0d denominators", received, DENOMINATORS);
      errors++;
    end
    $display("largest y1 %0d, at %0d denominators", largest, largest_count);
    if (errors == 0) begin
      $display("RECIPROCAL TEST PASS: %0d denominators", DENOMINATORS);
    end else begin
      $display("RECIPROCAL TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("RECIPROCAL TEST FAIL: watchdog");
    $finish;
  end

endmodule
