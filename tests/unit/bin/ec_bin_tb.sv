// Unit testbench of the bin processor against vectors from the bin model.
`timescale 1ns / 1ps
module ec_bin_tb;

  parameter int NUM_PARTITIONS  = 2;
  parameter int TF_READ_LATENCY = 3;
  parameter int MAX_PASSES      = 16;

  localparam int BANK_WORDS = 5 * 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // DUT SIGNALS
  logic        bin_start = 1'b0;
  logic        bin_clear = 1'b0;
  logic [1:0]  bin_part_new = '0;
  logic [1:0]  bin_part_old = '0;
  logic [1:0]  bin_slot = '0;
  logic        bin_skip_constraint = 1'b0;
  logic        bin_no_update = 1'b0;
  logic        bin_cfg_clear = 1'b0;
  logic [15:0] cfg_step = '0;
  logic [15:0] cfg_leak = '0;
  logic [15:0] cfg_delta = '0;
  logic        bin_busy;
  logic        bin_done;
  logic        rb_req = 1'b0;
  logic [1:0]  rb_partition = '0;
  logic [5:0]  rb_bin = '0;
  logic        rb_ack;
  logic [47:0] rb_data;
  logic        tf_rd0_valid;
  logic [3:0]  tf_rd0_region;
  logic [5:0]  tf_rd0_word;
  logic [31:0] tf_rd0_data;
  logic        tf_rd1_valid;
  logic [3:0]  tf_rd1_region;
  logic [5:0]  tf_rd1_word;
  logic [31:0] tf_rd1_data;
  logic        tf_wr0_valid;
  logic [3:0]  tf_wr0_region;
  logic [5:0]  tf_wr0_word;
  logic [31:0] tf_wr0_data;
  logic        tf_wr1_valid;
  logic [3:0]  tf_wr1_region;
  logic [5:0]  tf_wr1_word;
  logic [31:0] tf_wr1_data;
  logic        coef_en;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_wmask;
  logic [63:0] coef_rdata;
  logic        xdl_en;
  logic        xdl_we;
  logic [7:0]  xdl_addr;
  logic [31:0] xdl_wdata;
  logic [31:0] xdl_rdata;

  ec_bin #(
    .NUM_PARTITIONS  (NUM_PARTITIONS),
    .TF_READ_LATENCY (TF_READ_LATENCY)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .bin_start           (bin_start),
    .bin_clear           (bin_clear),
    .bin_part_new        (bin_part_new),
    .bin_part_old        (bin_part_old),
    .bin_slot            (bin_slot),
    .bin_skip_constraint (bin_skip_constraint),
    .bin_no_update       (bin_no_update),
    .bin_cfg_clear       (bin_cfg_clear),
    .cfg_step            (cfg_step),
    .cfg_leak            (cfg_leak),
    .cfg_delta           (cfg_delta),
    .bin_busy            (bin_busy),
    .bin_done            (bin_done),
    .rb_req              (rb_req),
    .rb_partition        (rb_partition),
    .rb_bin              (rb_bin),
    .rb_ack              (rb_ack),
    .rb_data             (rb_data),
    .tf_rd0_valid        (tf_rd0_valid),
    .tf_rd0_region       (tf_rd0_region),
    .tf_rd0_word         (tf_rd0_word),
    .tf_rd0_data         (tf_rd0_data),
    .tf_rd1_valid        (tf_rd1_valid),
    .tf_rd1_region       (tf_rd1_region),
    .tf_rd1_word         (tf_rd1_word),
    .tf_rd1_data         (tf_rd1_data),
    .tf_wr0_valid        (tf_wr0_valid),
    .tf_wr0_region       (tf_wr0_region),
    .tf_wr0_word         (tf_wr0_word),
    .tf_wr0_data         (tf_wr0_data),
    .tf_wr1_valid        (tf_wr1_valid),
    .tf_wr1_region       (tf_wr1_region),
    .tf_wr1_word         (tf_wr1_word),
    .tf_wr1_data         (tf_wr1_data),
    .coef_en             (coef_en),
    .coef_we             (coef_we),
    .coef_addr           (coef_addr),
    .coef_wdata          (coef_wdata),
    .coef_wmask          (coef_wmask),
    .coef_rdata          (coef_rdata),
    .xdl_en              (xdl_en),
    .xdl_we              (xdl_we),
    .xdl_addr            (xdl_addr),
    .xdl_wdata           (xdl_wdata),
    .xdl_rdata           (xdl_rdata)
  );

  // MEMORIES
  ec_sram_1p_512x64 u_coef (
    .clk     (clk),
    .en      (coef_en),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata),
    .wmask   (coef_wmask),
    .rdata   (coef_rdata),
    .scan_en (1'b0)
  );

  ec_sram_1p_256x32 u_xdl (
    .clk     (clk),
    .en      (xdl_en),
    .we      (xdl_we),
    .addr    (xdl_addr),
    .wdata   (xdl_wdata),
    .rdata   (xdl_rdata),
    .scan_en (1'b0)
  );

  // BANK CLIENT MODEL
  // Regions 0 to 4 as one array, read data returned TF_READ_LATENCY cycles after the request.
  logic [31:0] bank [BANK_WORDS];
  logic [31:0] read_pipe0 [TF_READ_LATENCY];
  logic [31:0] read_pipe1 [TF_READ_LATENCY];
  int          port_errors = 0;

  function automatic int bank_index(logic [3:0] region, logic [5:0] word);
    return int'(region) * 64 + int'(word);
  endfunction

  always_ff @(posedge clk) begin
    read_pipe0[0] <= tf_rd0_valid ? bank[bank_index(tf_rd0_region, tf_rd0_word)] : 32'hxxxx_xxxx;
    read_pipe1[0] <= tf_rd1_valid ? bank[bank_index(tf_rd1_region, tf_rd1_word)] : 32'hxxxx_xxxx;
    for (int stage = 1; stage < TF_READ_LATENCY; stage++) begin
      read_pipe0[stage] <= read_pipe0[stage-1];
      read_pipe1[stage] <= read_pipe1[stage-1];
    end
    if (tf_wr0_valid) begin
      bank[bank_index(tf_wr0_region, tf_wr0_word)] <= tf_wr0_data;
    end
    if (tf_wr1_valid) begin
      bank[bank_index(tf_wr1_region, tf_wr1_word)] <= tf_wr1_data;
    end
  end

  assign tf_rd0_data = read_pipe0[TF_READ_LATENCY-1];
  assign tf_rd1_data = read_pipe1[TF_READ_LATENCY-1];

  // Two accesses of one kind in one cycle must be one word of two regions, and never Y with XA
  always_ff @(posedge clk) begin
    if (rst_n && tf_rd0_valid && tf_rd1_valid) begin
      if (tf_rd0_word != tf_rd1_word || tf_rd0_region == tf_rd1_region
          || {tf_rd0_region, tf_rd1_region} inside {8'h02, 8'h20}) begin
        port_errors++;
        $display("ERROR: reads %0d:%0d and %0d:%0d in one cycle", tf_rd0_region, tf_rd0_word,
                 tf_rd1_region, tf_rd1_word);
      end
    end
    if (rst_n && (tf_rd0_valid || tf_rd1_valid) && (tf_rd0_region > 4'd4 || tf_rd1_region > 4'd4)) begin
      port_errors++;
      $display("ERROR: read outside regions 0 to 4");
    end
    if (rst_n && tf_wr0_valid && tf_wr1_valid) begin
      if (tf_wr0_word != tf_wr1_word || tf_wr0_region == tf_wr1_region
          || {tf_wr0_region, tf_wr1_region} inside {8'h02, 8'h20}) begin
        port_errors++;
        $display("ERROR: writes %0d:%0d and %0d:%0d in one cycle", tf_wr0_region, tf_wr0_word,
                 tf_wr1_region, tf_wr1_word);
      end
    end
    if (rst_n && coef_en && coef_addr[8]) begin
      port_errors++;
      $display("ERROR: coefficient access above address 255");
    end
  end

  // VECTORS
  logic [63:0] coef_init  [256];
  logic [31:0] xdl_init   [256];
  logic [63:0] flags      [MAX_PASSES];
  logic [31:0] bank_in    [MAX_PASSES * BANK_WORDS];
  logic [63:0] coef_out   [MAX_PASSES * 256];
  logic [31:0] xdl_out    [MAX_PASSES * 256];
  logic [31:0] bank_out   [MAX_PASSES * 128];
  logic [31:0] pass_cycles_expected [4];

  string case_dir;
  int    passes;
  int    errors = 0;
  int    cycle_count;

  task automatic compare_memories(int pass);
    int pass_errors = 0;
    for (int address = 0; address < 256; address++) begin
      logic [63:0] coef_word;
      logic [31:0] xdl_word;
      coef_word = u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      xdl_word  = u_xdl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      if (coef_word !== coef_out[pass * 256 + address]) begin
        if (pass_errors < 8) begin
          $display("ERROR: pass %0d coef[%0d:%0d] = %h, expected %h", pass, address / 64, address % 64,
                   coef_word, coef_out[pass * 256 + address]);
        end
        pass_errors++;
      end
      if (xdl_word !== xdl_out[pass * 256 + address]) begin
        if (pass_errors < 8) begin
          $display("ERROR: pass %0d xdl[%0d:%0d] = %h, expected %h", pass, address / 64, address % 64,
                   xdl_word, xdl_out[pass * 256 + address]);
        end
        pass_errors++;
      end
    end
    for (int index = 0; index < 128; index++) begin
      logic [31:0] bank_word;
      bank_word = bank[2 * 64 + (index / 64) * 128 + index % 64];
      if (bank_word !== bank_out[pass * 128 + index]) begin
        if (pass_errors < 8) begin
          $display("ERROR: pass %0d %s word %0d = %h, expected %h", pass, index < 64 ? "Y" : "G", index % 64,
                   bank_word, bank_out[pass * 128 + index]);
        end
        pass_errors++;
      end
    end
    errors += pass_errors;
  endtask

  task automatic memory_clear();
    @(negedge clk);
    bin_clear = 1'b1;
    @(negedge clk);
    bin_clear = 1'b0;
    cycle_count = 1;
    while (!bin_done) begin
      @(negedge clk);
      cycle_count++;
    end
    @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      if (u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== 64'd0
          || u_xdl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'd0) begin
        $display("ERROR: address %0d not cleared", address);
        errors++;
      end
    end
    $display("clear: %0d cycles from command to done", cycle_count);
  endtask

  task automatic run_pass(int pass);
    logic [63:0] flag_word;
    flag_word = flags[pass];
    if (flag_word[59]) begin
      memory_clear();
    end
    for (int index = 0; index < BANK_WORDS; index++) begin
      bank[index] = bank_in[pass * BANK_WORDS + index];
    end
    @(negedge clk);
    bin_cfg_clear       = flag_word[58];
    bin_no_update       = flag_word[57];
    bin_skip_constraint = flag_word[56];
    bin_slot            = flag_word[55:54];
    bin_part_old        = flag_word[53:52];
    bin_part_new        = flag_word[51:50];
    cfg_step            = flag_word[47:32];
    cfg_leak            = flag_word[31:16];
    cfg_delta           = flag_word[15:0];
    bin_start           = 1'b1;
    @(negedge clk);
    bin_start = 1'b0;

    // Flags may change once the pass has taken them
    bin_part_new        = ~bin_part_new;
    bin_skip_constraint = ~bin_skip_constraint;
    cfg_step            = ~cfg_step;
    cycle_count = 1;
    while (!bin_done) begin
      @(negedge clk);
      cycle_count++;
    end
    $display("pass %0d: %0d cycles from start to done", pass, cycle_count);
    if (cycle_count != int'(pass_cycles_expected[NUM_PARTITIONS])) begin
      $display("ERROR: pass %0d took %0d cycles, the specification gives %0d", pass, cycle_count,
               pass_cycles_expected[NUM_PARTITIONS]);
      errors++;
    end
    @(negedge clk);
    compare_memories(pass);
  endtask

  task automatic readback(logic [1:0] partition, logic [5:0] bin_index, bit during_pass);
    logic [63:0] coef_word;
    @(negedge clk);
    rb_partition = partition;
    rb_bin       = bin_index;
    rb_req       = 1'b1;
    while (!rb_ack) begin
      @(negedge clk);
      if (!during_pass && bin_busy) begin
        $display("ERROR: readback while busy");
        errors++;
      end
    end
    coef_word = u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{partition, bin_index}];
    if (rb_data !== coef_word[47:0]) begin
      $display("ERROR: readback %0d:%0d = %h, expected %h", partition, bin_index, rb_data, coef_word[47:0]);
      errors++;
    end
    rb_req = 1'b0;
    while (rb_ack) begin
      @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case=DIR");
      $finish;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    $readmemh({case_dir, "/coef_init.hex"}, coef_init);
    $readmemh({case_dir, "/xdl_init.hex"}, xdl_init);
    $readmemh({case_dir, "/flags.hex"}, flags);
    $readmemh({case_dir, "/bank_in.hex"}, bank_in);
    $readmemh({case_dir, "/coef_out.hex"}, coef_out);
    $readmemh({case_dir, "/xdl_out.hex"}, xdl_out);
    $readmemh({case_dir, "/bank_out.hex"}, bank_out);
    $readmemh({case_dir, "/cycles.hex"}, pass_cycles_expected);

    repeat (4) @(negedge clk);
    if ($isunknown({bin_busy, bin_done, rb_ack, coef_en, coef_we, xdl_en, xdl_we, tf_rd0_valid, tf_rd1_valid,
                    tf_wr0_valid, tf_wr1_valid})) begin
      $display("ERROR: control output unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Clear, then load the starting contents
    memory_clear();

    for (int address = 0; address < 256; address++) begin
      u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = coef_init[address];
      u_xdl.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]  = xdl_init[address];
    end

    for (int pass = 0; pass < passes; pass++) begin
      if (pass == 1) begin
        // A readback requested during a pass is served after it
        fork
          run_pass(pass);
          begin
            repeat (20) @(negedge clk);
            readback(2'd0, 6'd5, 1'b1);
          end
        join
      end else begin
        run_pass(pass);
      end
    end

    for (int index = 0; index < 8; index++) begin
      readback(2'($urandom_range(0, 3)), 6'($urandom_range(0, 63)), 1'b0);
    end

    errors += port_errors;
    if (errors == 0) begin
      $display("BIN TEST PASS: %0d passes, P = %0d", passes, NUM_PARTITIONS);
    end else begin
      $display("BIN TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BIN TEST FAIL: watchdog");
    $finish;
  end

endmodule
