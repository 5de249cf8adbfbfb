// Transform engine with its four banks against the bit-exact model's vectors.
`timescale 1ns / 1ps
module ec_tf_tb;

  localparam int CASES         = 24;
  localparam int SINGLE_CYCLES = 124;
  localparam int DOUBLE_CYCLES = 238;
  localparam int READ_LATENCY  = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #4.1665 clk = ~clk;

  // DUT
  logic        tf_start;
  logic [2:0]  tf_op;
  logic        tf_parity;
  logic        tf_busy;
  logic        rd_valid [2];
  logic [3:0]  rd_region [2];
  logic [5:0]  rd_word [2];
  logic [31:0] rd_data [2];
  logic        wr_valid [2];
  logic [3:0]  wr_region [2];
  logic [5:0]  wr_word [2];
  logic [31:0] wr_data [2];
  logic        bank_a_en [4];
  logic        bank_a_we [4];
  logic [7:0]  bank_a_addr [4];
  logic [31:0] bank_a_wdata [4];
  logic [31:0] bank_a_rdata [4];
  logic        bank_b_en [4];
  logic        bank_b_we [4];
  logic [7:0]  bank_b_addr [4];
  logic [31:0] bank_b_wdata [4];
  logic [31:0] bank_b_rdata [4];

  ec_tf #(
    .SCALE_T1 (7'h7f),
    .SCALE_T2 (7'h6b),
    .SCALE_T3 (7'h5d),
    .SCALE_T4 (7'h77),
    .SCALE_T5 (7'h3e)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tf_start     (tf_start),
    .tf_op        (tf_op),
    .tf_parity    (tf_parity),
    .tf_busy      (tf_busy),
    .rd0_valid    (rd_valid[0]),
    .rd0_region   (rd_region[0]),
    .rd0_word     (rd_word[0]),
    .rd0_data     (rd_data[0]),
    .rd1_valid    (rd_valid[1]),
    .rd1_region   (rd_region[1]),
    .rd1_word     (rd_word[1]),
    .rd1_data     (rd_data[1]),
    .wr0_valid    (wr_valid[0]),
    .wr0_region   (wr_region[0]),
    .wr0_word     (wr_word[0]),
    .wr0_data     (wr_data[0]),
    .wr1_valid    (wr_valid[1]),
    .wr1_region   (wr_region[1]),
    .wr1_word     (wr_word[1]),
    .wr1_data     (wr_data[1]),
    .bank_a_en    (bank_a_en),
    .bank_a_we    (bank_a_we),
    .bank_a_addr  (bank_a_addr),
    .bank_a_wdata (bank_a_wdata),
    .bank_a_rdata (bank_a_rdata),
    .bank_b_en    (bank_b_en),
    .bank_b_we    (bank_b_we),
    .bank_b_addr  (bank_b_addr),
    .bank_b_wdata (bank_b_wdata),
    .bank_b_rdata (bank_b_rdata)
  );

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ec_sram_2p_256x32 u_bank (
      .a_clk   (clk),
      .a_en    (bank_a_en[bank]),
      .a_we    (bank_a_we[bank]),
      .a_addr  (bank_a_addr[bank]),
      .a_wdata (bank_a_wdata[bank]),
      .a_rdata (bank_a_rdata[bank]),
      .b_clk   (clk),
      .b_en    (bank_b_en[bank]),
      .b_we    (bank_b_we[bank]),
      .b_addr  (bank_b_addr[bank]),
      .b_wdata (bank_b_wdata[bank]),
      .b_rdata (bank_b_rdata[bank]),
      .scan_en (1'b0)
    );
  end

  // VECTORS
  logic [3:0]  case_command [CASES];
  logic [31:0] case_input [CASES*64];
  logic [31:0] case_expect [CASES*64];
  logic [31:0] shadow [5][64];
  string       folder;
  string       test;
  bit          tight;
  int          passed = 0;
  int          failed = 0;

  // READ RETURN CHECK
  // Requests are recorded on the rising edge that takes them, and a request
  // of cycle t is compared on the falling edge inside cycle t + 3.
  logic        return_valid [READ_LATENCY][2];
  logic [31:0] return_expect [READ_LATENCY][2];
  logic [3:0]  return_region [READ_LATENCY][2];
  logic [5:0]  return_word [READ_LATENCY][2];
  int          read_errors = 0;

  initial begin
    for (int stage = 0; stage < READ_LATENCY; stage++) begin
      return_valid[stage][0] = 1'b0;
      return_valid[stage][1] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
      return_valid[stage]  <= return_valid[stage-1];
      return_expect[stage] <= return_expect[stage-1];
      return_region[stage] <= return_region[stage-1];
      return_word[stage]   <= return_word[stage-1];
    end
    for (int port = 0; port < 2; port++) begin
      return_valid[0][port]  <= rd_valid[port];
      return_region[0][port] <= rd_region[port];
      return_word[0][port]   <= rd_word[port];
      return_expect[0][port] <= (rd_region[port] < 4'd5) ? shadow[rd_region[port]][rd_word[port]] : 'x;
    end
  end

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (return_valid[READ_LATENCY-1][port] &&
          (rd_data[port] !== return_expect[READ_LATENCY-1][port])) begin
        read_errors++;
        if (read_errors <= 10) begin
          $display("read port %0d region %0d word %0d: %h, expected %h", port,
                   return_region[READ_LATENCY-1][port], return_word[READ_LATENCY-1][port],
                   rd_data[port], return_expect[READ_LATENCY-1][port]);
        end
      end
    end
  end

  // CLIENT TASKS
  // Inputs change on the falling edge and hold for the next rising edge.
  task automatic idle();
    tf_start = 1'b0;
    for (int port = 0; port < 2; port++) begin
      rd_valid[port] = 1'b0;
      wr_valid[port] = 1'b0;
    end
  endtask

  // With start_op set, tf_start goes out in the cycle of the last write.
  task automatic write_region(input int region, input int base, input bit pairs, input int start_op = 0,
                              input int parity = 0);
    for (int word = 0; word < 32; word++) begin
      @(negedge clk);
      idle();
      wr_valid[0]  = 1'b1;
      wr_region[0] = 4'(region);
      wr_word[0]   = 6'(word);
      wr_data[0]   = case_input[base + word];
      if (pairs) begin
        wr_valid[1]  = 1'b1;
        wr_region[1] = 4'(region);
        wr_word[1]   = 6'(word + 32);
        wr_data[1]   = case_input[base + word + 32];
      end
      shadow[region][word] = case_input[base + word];
    end
    if (pairs) begin
      for (int word = 32; word < 64; word++) begin
        shadow[region][word] = case_input[base + word];
      end
    end else begin
      for (int word = 32; word < 64; word++) begin
        @(negedge clk);
        idle();
        wr_valid[1]  = 1'b1;
        wr_region[1] = 4'(region);
        wr_word[1]   = 6'(word);
        wr_data[1]   = case_input[base + word];
        shadow[region][word] = case_input[base + word];
      end
    end
    if (start_op != 0) begin
      tf_start  = 1'b1;
      tf_op     = 3'(start_op);
      tf_parity = 1'(parity);
    end
    @(negedge clk);
    idle();
  endtask

  // With now set, the first request goes out in the current cycle.
  task automatic read_region(input int region, input bit now = 1'b0);
    for (int word = 0; word < 32; word++) begin
      if (!now || (word != 0)) begin
        @(negedge clk);
      end
      idle();
      rd_valid[0]  = 1'b1;
      rd_region[0] = 4'(region);
      rd_word[0]   = 6'(word);
      rd_valid[1]  = 1'b1;
      rd_region[1] = 4'(region);
      rd_word[1]   = 6'(word + 32);
    end
    @(negedge clk);
    idle();
    repeat (READ_LATENCY) @(negedge clk);
  endtask

  // TRANSFORM COMMAND
  task automatic run_case(input int number);
    int op;
    int parity;
    int region;
    int busy_cycles;
    int expected_cycles;
    int errors_before;

    op     = int'(case_command[number][2:0]);
    parity = int'(case_command[number][3]);
    case (op)
      1:       region = parity;
      2:       region = 2;
      3:       region = 3;
      default: region = 4;
    endcase

    busy_cycles = 0;
    if (tight) begin
      // last load write with the start, T4 and T5 as two commands back to
      // back, and the read-back in the first idle cycle
      write_region(region, number * 64, number % 3 != 2, (op == 6) ? 4 : op, parity);
      while (tf_busy) begin
        busy_cycles++;
        @(negedge clk);
      end
      if (op == 6) begin
        tf_start = 1'b1;
        tf_op    = 3'd5;
        @(negedge clk);
        idle();
        while (tf_busy) begin
          busy_cycles++;
          @(negedge clk);
        end
      end
    end else begin
      write_region(region, number * 64, number % 3 != 2);
      @(negedge clk);
      idle();
      tf_start  = 1'b1;
      tf_op     = 3'(op);
      tf_parity = 1'(parity);
      @(negedge clk);
      idle();
      while (tf_busy) begin
        busy_cycles++;
        @(negedge clk);
      end
    end
    expected_cycles = (op != 6) ? SINGLE_CYCLES : tight ? 2 * SINGLE_CYCLES : DOUBLE_CYCLES;

    for (int word = 0; word < 64; word++) begin
      shadow[region][word] = case_expect[number * 64 + word];
    end
    errors_before = read_errors;
    read_region(region, tight);
    read_region((region + 1 + number) % 5);

    if ((read_errors == errors_before) && (busy_cycles == expected_cycles)) begin
      passed++;
    end else begin
      failed++;
      $display("case %0d (op %0d, region %0d): %0d read errors, busy %0d cycles, expected %0d",
               number, op, region, read_errors - errors_before, busy_cycles, expected_cycles);
    end
  endtask

  // CLIENT CONFLICT
  // Two reads in one bank in one cycle; the engine's assertion must fire.
  task automatic client_conflict();
    @(negedge clk);
    idle();
    rd_valid[0]  = 1'b1;
    rd_region[0] = 4'd2;
    rd_word[0]   = 6'd0;
    rd_valid[1]  = 1'b1;
    rd_region[1] = 4'd2;
    rd_word[1]   = 6'd5;
    @(negedge clk);
    idle();
    repeat (4) @(negedge clk);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/tf/vectors";
    if (!$value$plusargs("test=%s", test)) test = "all";
    tight = (test == "tight");
    $readmemh({folder, "/cases.hex"}, case_command);
    $readmemh({folder, "/input.hex"}, case_input);
    $readmemh({folder, "/expect.hex"}, case_expect);

    idle();
    tf_op     = 3'd1;
    tf_parity = 1'b0;
    for (int port = 0; port < 2; port++) begin
      rd_region[port] = '0;
      rd_word[port]   = '0;
      wr_region[port] = '0;
      wr_word[port]   = '0;
      wr_data[port]   = '0;
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // every region starts from known words
    for (int region = 0; region < 5; region++) begin
      write_region(region, region * 64, 1'b1);
    end

    if (test == "client_conflict") begin
      client_conflict();
      failed++;
      $display("the conflict was not flagged");
    end else begin
      for (int number = 0; number < CASES; number++) begin
        run_case(number);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("transform unit test failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("watchdog: the test did not finish");
    $finish;
  end

endmodule
