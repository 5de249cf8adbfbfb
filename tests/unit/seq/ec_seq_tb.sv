// Sequencer, subtract pass and rx side against models of the transform engine, bin processor and banks.
`timescale 1ns / 1ps
module ec_seq_tb;

  localparam int P          = 2;
  localparam int LATENCY    = 100;
  localparam int READ_DELAY = 3;
  localparam int TF_CYCLES  = 121;   // busy cycles of one transform
  localparam int T45_CYCLES = 234;   // T4 followed by T5
  localparam int BIN_CYCLES = 290;
  localparam int BLOCKS     = 12;

  // CLOCKS AND RESETS
  logic sym_clk = 1'b0;
  logic rx_clk  = 1'b0;
  logic sym_rst_n;
  logic rx_rst_n;

  // The slip test runs rx_clk 0.5% fast, so that the transmit pointer
  // captured at block start drifts by one sample about every third block.
  string test;
  real   rx_half = 5.208;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "smoke";
    if (test == "slip") rx_half = 5.182;
  end

  always #4.1665 sym_clk = ~sym_clk;

  initial begin
    #1.3;
    forever #(rx_half) rx_clk = ~rx_clk;
  end

  // ADC SOURCE
  logic [11:0] adc_data  = '0;
  logic        adc_valid = 1'b0;
  int          adc_count = 0;

  function automatic logic [11:0] adc_value(int index);
    return 12'((index * 37) % 4001 - 2000);
  endfunction

  // History of the samples as the rx side counts them, from its last reset
  logic [11:0] history [1024];
  int          rx_index = 0;

  always @(posedge rx_clk) begin
    adc_valid <= 1'b0;
    adc_count <= adc_count + 1;
    if (adc_count % 16 == 15) begin
      adc_valid <= 1'b1;
      adc_data  <= adc_value(adc_count / 16);
    end
    if (!rx_rst_n) begin
      rx_index = 0;
    end else if (u_ups_rx.accept) begin
      history[rx_index % 1024] = u_ups_rx.sample_data;
      rx_index++;
    end
  end

  // DECIMATOR SOURCE
  logic        dec_valid = 1'b0;
  logic [15:0] dec_sample = '0;
  int          dec_phase = 0;

  // Like u_dec, the source restarts with the sym reset and writes its first
  // sample 20 cycles after it.
  always @(posedge sym_clk) begin
    dec_valid <= 1'b0;
    dec_phase <= (dec_phase + 1) % 20;
    if (!sym_rst_n) begin
      dec_phase <= 0;
    end else if (dec_phase == 19) begin
      dec_valid  <= 1'b1;
      dec_sample <= dec_sample + 16'd1;
    end
  end

  // DESIGN
  logic [9:0]  adc_wptr_gray;
  logic [9:0]  adc_wptr_sym;
  logic        rx_in_reset;
  logic        sym_in_reset;
  logic        init_done;
  logic        init_done_rx;

  logic        txh_a_en, txh_a_we, txh_b_en, txh_b_we;
  logic [7:0]  txh_a_addr, txh_b_addr;
  logic [15:0] txh_a_wdata, txh_a_rdata, txh_b_rdata;
  logic        adcq_a_en, adcq_b_en;
  logic [7:0]  adcq_a_addr, adcq_b_addr;
  logic [15:0] adcq_a_wdata, adcq_b_rdata;
  logic        usq_a_en, usq_b_en;
  logic [7:0]  usq_a_addr, usq_b_addr;
  logic [15:0] usq_a_wdata, usq_b_rdata;

  logic        seq_wr0_valid, seq_wr1_valid, ups_wr0_valid, ups_wr1_valid;
  logic [3:0]  seq_wr0_region, seq_wr1_region, ups_wr0_region, ups_wr1_region;
  logic [5:0]  seq_wr0_word, seq_wr1_word, ups_wr0_word, ups_wr1_word;
  logic [31:0] seq_wr0_data, seq_wr1_data, ups_wr0_data, ups_wr1_data;
  logic        ups_rd0_valid;
  logic [3:0]  ups_rd0_region;
  logic [5:0]  ups_rd0_word;
  logic [31:0] ups_rd0_data;

  logic        tf_start, tf_parity, tf_busy;
  logic [2:0]  tf_op;
  logic        bin_start, bin_clear, bin_cfg_clear, bin_busy;
  logic [1:0]  bin_part_new, bin_part_old, bin_slot;
  logic        bin_skip_constraint, bin_no_update;
  logic        ups_start, ups_zero, ups_enable, ups_busy;
  logic [9:0]  ups_base;
  logic        usq_clear_start, usq_clear_busy;
  logic        snap_req;
  logic        snap_ack = 1'b0;
  logic        snap_clear = 1'b0;
  logic [15:0] cfg_step, cfg_leak, cfg_delta;
  logic        slip, restart, clear_done, busy_valid;
  logic [10:0] busy_cycles;
  logic [13:0] us_data;
  logic        us_valid, underrun, overrun;

  ec_sync #(.WIDTH(10)) u_wptr_sync (
    .clk (sym_clk), .rst_n (sym_rst_n), .d (adc_wptr_gray), .q (adc_wptr_sym)
  );

  // The glitch test replaces the synchronised pointer for one cycle.
  logic       glitch = 1'b0;
  logic [9:0] adc_wptr_seen;

  assign adc_wptr_seen = glitch ? (adc_wptr_sym ^ 10'h155) : adc_wptr_sym;

  ec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rx_reset_sync (
    .clk (sym_clk), .rst_n (sym_rst_n), .d (!rx_rst_n), .q (rx_in_reset)
  );

  ec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sym_reset_sync (
    .clk (rx_clk), .rst_n (rx_rst_n), .d (!sym_rst_n), .q (sym_in_reset)
  );

  ec_sync u_init_sync (
    .clk (rx_clk), .rst_n (rx_rst_n), .d (init_done), .q (init_done_rx)
  );

  ec_seq #(.NUM_PARTITIONS(P), .SUBTRACT_LIMIT((LATENCY - 64) * 20 - 40)) u_seq (
    .clk (sym_clk), .rst_n (sym_rst_n), .test_mode (1'b0), .rx_in_reset (rx_in_reset),
    .adc_wptr_gray (adc_wptr_seen),
    .dec_valid (dec_valid), .dec_sample (dec_sample),
    .txh_a_en (txh_a_en), .txh_a_we (txh_a_we), .txh_a_addr (txh_a_addr),
    .txh_a_wdata (txh_a_wdata), .txh_a_rdata (txh_a_rdata),
    .txh_b_en (txh_b_en), .txh_b_we (txh_b_we), .txh_b_addr (txh_b_addr),
    .txh_b_rdata (txh_b_rdata),
    .tf_wr0_valid (seq_wr0_valid), .tf_wr0_region (seq_wr0_region),
    .tf_wr0_word (seq_wr0_word), .tf_wr0_data (seq_wr0_data),
    .tf_wr1_valid (seq_wr1_valid), .tf_wr1_region (seq_wr1_region),
    .tf_wr1_word (seq_wr1_word), .tf_wr1_data (seq_wr1_data),
    .tf_start (tf_start), .tf_op (tf_op), .tf_parity (tf_parity), .tf_busy (tf_busy),
    .bin_start (bin_start), .bin_clear (bin_clear), .bin_cfg_clear (bin_cfg_clear),
    .bin_part_new (bin_part_new),
    .bin_part_old (bin_part_old), .bin_slot (bin_slot),
    .bin_skip_constraint (bin_skip_constraint), .bin_no_update (bin_no_update),
    .bin_busy (bin_busy),
    .ups_start (ups_start), .ups_base (ups_base), .ups_zero (ups_zero),
    .ups_enable (ups_enable), .ups_busy (ups_busy),
    .usq_clear_start (usq_clear_start), .usq_clear_busy (usq_clear_busy),
    .snap_req (snap_req), .snap_ack (snap_ack),
    .snap_enable (1'b1), .snap_freeze (1'b0), .snap_clear (snap_clear),
    .snap_step (16'h0100), .snap_leak (16'h0000), .snap_delta (16'h0010),
    .cfg_step (cfg_step), .cfg_leak (cfg_leak), .cfg_delta (cfg_delta),
    .slip (slip), .restart (restart), .clear_done (clear_done),
    .busy_cycles (busy_cycles), .busy_valid (busy_valid), .init_done (init_done)
  );

  ec_ups #(.TF_READ_LATENCY(READ_DELAY)) u_ups (
    .clk (sym_clk), .rst_n (sym_rst_n),
    .ups_start (ups_start), .block_base (ups_base), .zero_output (ups_zero),
    .enable (ups_enable), .ups_busy (ups_busy),
    .clear_start (usq_clear_start), .clear_busy (usq_clear_busy),
    .adcq_b_en (adcq_b_en), .adcq_b_addr (adcq_b_addr), .adcq_b_rdata (adcq_b_rdata),
    .usq_a_en (usq_a_en), .usq_a_addr (usq_a_addr), .usq_a_wdata (usq_a_wdata),
    .tf_rd0_valid (ups_rd0_valid), .tf_rd0_region (ups_rd0_region),
    .tf_rd0_word (ups_rd0_word), .tf_rd0_data (ups_rd0_data),
    .tf_wr0_valid (ups_wr0_valid), .tf_wr0_region (ups_wr0_region),
    .tf_wr0_word (ups_wr0_word), .tf_wr0_data (ups_wr0_data),
    .tf_wr1_valid (ups_wr1_valid), .tf_wr1_region (ups_wr1_region),
    .tf_wr1_word (ups_wr1_word), .tf_wr1_data (ups_wr1_data)
  );

  ec_ups_rx #(.LATENCY(LATENCY)) u_ups_rx (
    .clk (rx_clk), .rst_n (rx_rst_n), .init_done (init_done_rx), .sym_in_reset (sym_in_reset),
    .adc_data (adc_data), .adc_valid (adc_valid),
    .adcq_a_en (adcq_a_en), .adcq_a_addr (adcq_a_addr), .adcq_a_wdata (adcq_a_wdata),
    .adc_wptr_gray (adc_wptr_gray),
    .usq_b_en (usq_b_en), .usq_b_addr (usq_b_addr), .usq_b_rdata (usq_b_rdata),
    .us_data (us_data), .us_valid (us_valid), .underrun (underrun), .overrun (overrun)
  );

  ec_sram_2p_256x16 #(.SAME_CLOCK(1'b1)) u_txh (
    .a_clk (sym_clk), .a_en (txh_a_en), .a_we (txh_a_we), .a_addr (txh_a_addr),
    .a_wdata (txh_a_wdata), .a_rdata (txh_a_rdata),
    .b_clk (sym_clk), .b_en (txh_b_en), .b_we (txh_b_we), .b_addr (txh_b_addr),
    .b_wdata (16'd0), .b_rdata (txh_b_rdata), .scan_en (1'b0)
  );

  ec_sram_2p_256x16 u_adcq (
    .a_clk (rx_clk), .a_en (adcq_a_en), .a_we (1'b1), .a_addr (adcq_a_addr),
    .a_wdata (adcq_a_wdata), .a_rdata (),
    .b_clk (sym_clk), .b_en (adcq_b_en), .b_we (1'b0), .b_addr (adcq_b_addr),
    .b_wdata (16'd0), .b_rdata (adcq_b_rdata), .scan_en (1'b0)
  );

  ec_sram_2p_256x16 u_usq (
    .a_clk (sym_clk), .a_en (usq_a_en), .a_we (1'b1), .a_addr (usq_a_addr),
    .a_wdata (usq_a_wdata), .a_rdata (),
    .b_clk (rx_clk), .b_en (usq_b_en), .b_we (1'b0), .b_addr (usq_b_addr),
    .b_wdata (16'd0), .b_rdata (usq_b_rdata), .scan_en (1'b0)
  );

  // BANK MODEL
  // Sixteen regions of 64 words, client reads return READ_DELAY cycles later.
  // The replica region is filled with a known pattern so that the subtract
  // pass can be checked sample by sample.
  logic [31:0] region [16][64];
  logic [31:0] read_pipe [READ_DELAY];

  function automatic logic [15:0] replica_value(int index);
    return 16'((index * 13) % 601 - 300);
  endfunction

  always @(posedge sym_clk) begin
    if (seq_wr0_valid) region[seq_wr0_region][seq_wr0_word] <= seq_wr0_data;
    if (seq_wr1_valid) region[seq_wr1_region][seq_wr1_word] <= seq_wr1_data;
    if (ups_wr0_valid) region[ups_wr0_region][ups_wr0_word] <= ups_wr0_data;
    if (ups_wr1_valid) region[ups_wr1_region][ups_wr1_word] <= ups_wr1_data;
    read_pipe[0] <= ups_rd0_valid ? region[ups_rd0_region][ups_rd0_word] : 32'hx;
    for (int stage = 1; stage < READ_DELAY; stage++) read_pipe[stage] <= read_pipe[stage - 1];
    if (bin_start) begin
      for (int word = 32; word < 64; word++) begin
        region[2][word] <= {replica_value(2 * word - 64), replica_value(2 * word - 63)};
      end
    end
  end

  assign ups_rd0_data = read_pipe[READ_DELAY - 1];

  // TRANSFORM AND BIN MODELS
  int tf_left  = 0;
  int bin_left = 0;

  always @(posedge sym_clk) begin
    if (tf_start) tf_left <= (tf_op == 3'd6) ? T45_CYCLES : TF_CYCLES;
    else if (tf_left > 0) tf_left <= tf_left - 1;
    if (bin_start) bin_left <= BIN_CYCLES;
    else if (bin_clear) bin_left <= 256;
    else if (bin_left > 0) bin_left <= bin_left - 1;
  end

  assign tf_busy  = (tf_left > 0);
  assign bin_busy = (bin_left > 0);

  // SNAPSHOT MODEL
  always @(posedge sym_clk) begin
    repeat (6) @(posedge sym_clk);
    snap_ack <= snap_req;
  end

  // CHECKS
  int   errors = 0;
  int   blocks = 0;
  int   ops [8];
  int   bin_passes = 0;
  int   subtracts = 0;
  int   slips = 0;
  int   restarts = 0;
  int   clears = 0;
  int   clear_blocks = 0;
  real  last_start = 0.0;
  int   outputs = 0;
  int   checked = 0;
  int   zeros = 0;
  int   underruns = 0;
  real  last_output = 0.0;
  logic disturbed = 1'b0;

  // Block period, pass order and first-block flags. A start is the first
  // block after initialisation or after a pointer jump; block r after it
  // updates nothing and presents zeros while r < P and skips the constraint
  // while r < 2.
  logic fresh = 1'b0;
  int   since_start = 0;

  always @(posedge sym_clk) begin
    if (u_seq.load_pass_start) begin
      if (blocks > 0 && !disturbed && test != "slip") begin
        if ($realtime - last_start < 1278.5 * 8.333 || $realtime - last_start > 1281.5 * 8.333) begin
          $display("ERROR block period %0.1f ns", $realtime - last_start);
          errors++;
        end
      end
      last_start = $realtime;
      blocks++;
      disturbed = 1'b0;
    end
    if (tf_start) ops[tf_op]++;
    if (u_seq.init_start || u_seq.pointer_jump) begin
      fresh = 1'b1;
    end
    if (u_seq.load_pass_start) begin
      since_start = fresh ? 0 : (since_start < 3 ? since_start + 1 : 3);
      fresh       = 1'b0;
    end
    if (bin_start && (bin_no_update != (since_start < P) || bin_skip_constraint != (since_start < 2))) begin
      $display("ERROR block %0d after a start: no_update %b, skip %b", since_start, bin_no_update,
               bin_skip_constraint);
      errors++;
    end
    if (ups_start && ups_zero != (since_start < P)) begin
      $display("ERROR block %0d after a start: zero %b", since_start, ups_zero);
      errors++;
    end
    if (bin_start) begin
      bin_passes++;
      if (bin_cfg_clear) clear_blocks++;
      $display("%0t block %0d: part %0d old %0d slot %0d skip %b no_update %b zero %b",
               $time, blocks, bin_part_new, bin_part_old, bin_slot, bin_skip_constraint,
               bin_no_update, ups_zero);
    end
    if (ups_start) subtracts++;
    if (slip) slips++;
    if (restart) restarts++;
    if (clear_done) clears++;
    if (busy_valid) $display("block %0d busy %0d cycles", blocks, busy_cycles);
  end

  // Transmit load: each half of the T1 input holds consecutive decimator
  // samples, and the halves meet with a step of 1, or 0 or 2 across a slip.
  // The first two blocks after initialisation are left out, because the
  // transmit history clear can overwrite samples written during it.
  int load_checks = 0;
  logic [15:0] value_at [256];

  // Every decimator write by the address it takes, and the applied pointer
  // within one sample of the captured one after each block start
  always @(posedge sym_clk) begin
    if (dec_valid) value_at[u_seq.u_load.write_pointer] = dec_sample;
  end

  always @(posedge sym_clk) begin
    if (u_seq.load_pass_start) begin
      int distance;
      @(posedge sym_clk);
      distance = int'($signed(8'(u_seq.u_load.write_pointer - u_seq.u_load.applied)));
      if (distance < -1 || distance > 2) begin
        $display("ERROR applied pointer %0d is %0d from the write pointer", u_seq.u_load.applied, distance);
        errors++;
      end
    end
  end

  always @(posedge sym_clk) begin
    if (tf_start && tf_op == 3'd1 && u_seq.since_restart == 2'd3) begin
      logic [15:0] sample [128];
      int step;
      for (int word = 0; word < 64; word++) begin
        sample[2 * word]     = region[tf_parity][word][31:16];
        sample[2 * word + 1] = region[tf_parity][word][15:0];
      end
      if (sample[64] != value_at[8'(u_seq.u_load.applied - 8'd65)]
          || sample[127] != value_at[8'(u_seq.u_load.applied - 8'd2)]) begin
        $display("ERROR load holds %0d to %0d, applied pointer %0d, expected %0d to %0d", sample[64], sample[127],
                 u_seq.u_load.applied, value_at[8'(u_seq.u_load.applied - 8'd65)], value_at[8'(u_seq.u_load.applied - 8'd2)]);
        errors++;
      end
      for (int index = 1; index < 128; index++) begin
        step = int'(sample[index] - sample[index - 1]);
        if (index == 64) begin
          if (step < 0 || step > 2) begin
            $display("ERROR load halves meet with a step of %0d", step);
            errors++;
          end
        end else if (step != 1) begin
          $display("ERROR load sample %0d steps by %0d", index, step);
          errors++;
        end
      end
      load_checks++;
    end
  end

  // Cancelled samples: every presented word is d - y for its own sample, or
  // 0 in the first blocks after a restart; an underrun presents 0.
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      outputs = 0;
    end else if (us_valid) begin
      int n;
      logic signed [16:0] expected;
      n = outputs - LATENCY;
      if (outputs > 0 && ($realtime - last_output) > 16.5 * 2.0 * rx_half) begin
        $display("ERROR us_valid spacing %0.1f ns", $realtime - last_output);
        errors++;
      end
      last_output = $realtime;
      if (underrun) begin
        underruns++;
        if (us_data != 14'd0) begin
          $display("ERROR underrun presents %0d", us_data);
          errors++;
        end
      end else if (n < 0) begin
        $display("ERROR sample %0d presented before the latency", n);
        errors++;
      end else begin
        expected = 17'($signed(history[n % 1024])) - ((17'($signed(replica_value(n % 64))) + 17'sd1) >>> 1);
        if (expected > 8191) expected = 8191;
        if (expected < -8192) expected = -8192;
        if (us_data == 14'(expected)) begin
          checked++;
        end else if (us_data == 14'd0) begin
          zeros++;
        end else begin
          $display("ERROR sample %0d: %0d, expected %0d", n, $signed(us_data), expected);
          errors++;
        end
      end
      outputs++;
    end
  end

  // Margin between the write of a cancelled sample and its read on the rx
  // side, over the words that were written for the sample read
  real        written [256];
  logic [1:0] written_tag [256];
  real        margin = 1.0e9;

  always @(posedge sym_clk) begin
    if (usq_a_en && !usq_clear_busy) begin
      written[usq_a_addr]     = $realtime;
      written_tag[usq_a_addr] = usq_a_wdata[15:14];
    end
  end

  always @(posedge rx_clk) begin
    if (usq_b_en && u_ups_rx.filled && written_tag[usq_b_addr] == u_ups_rx.read_sample[9:8]) begin
      if ($realtime - written[usq_b_addr] < margin) margin = $realtime - written[usq_b_addr];
    end
  end

  // DISTURBANCES
  initial begin
    sym_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    #100;
    sym_rst_n = 1'b1;
    #37;
    rx_rst_n = 1'b1;
    if (test == "rx_reset") begin
      wait (blocks == 4);
      #3000;
      rx_rst_n = 1'b0;
      repeat (3) @(posedge rx_clk);
      rx_rst_n = 1'b1;
      disturbed = 1'b1;
    end
    if (test == "sym_reset") begin
      wait (blocks == 4);
      #5000;
      sym_rst_n = 1'b0;
      repeat (3) @(posedge sym_clk);
      sym_rst_n = 1'b1;
      disturbed = 1'b1;
    end
    // The glitch comes late enough that the words of the block it drops hold
    // real samples from 256 samples before, which a missing tag check would
    // present.
    if (test == "glitch") begin
      wait (blocks == 8);
      #4000;
      @(posedge sym_clk);
      #1;
      glitch = 1'b1;
      @(posedge sym_clk);
      #1;
      glitch = 1'b0;
      disturbed = 1'b1;
    end
    if (test == "clear") begin
      wait (blocks == 4);
      snap_clear = 1'b1;
      wait (snap_ack);
      wait (!snap_ack);
      snap_clear = 1'b0;
    end
  end

  // END OF RUN
  initial begin
    wait (blocks == BLOCKS + (test == "smoke" ? 0 : 6));
    #20000;
    $display("blocks %0d, T1 %0d, T2 %0d, T3 %0d, T4 and T5 %0d, bin %0d, subtract %0d",
             blocks, ops[1], ops[2], ops[3], ops[6], bin_passes, subtracts);
    $display("outputs %0d, checked %0d, zeros %0d, underruns %0d", outputs, checked, zeros, underruns);
    $display("slips %0d, restarts %0d, clears %0d, clear blocks %0d, load checks %0d",
             slips, restarts, clears, clear_blocks, load_checks);
    $display("FIGURE latency_margin_ns %0.1f", margin);
    for (int op = 1; op <= 6; op++) begin
      if (op == 4 || op == 5) continue;
      if (ops[op] != blocks && !(test == "sym_reset" && ops[op] == blocks - 1)) begin
        $display("ERROR T%0d ran %0d times in %0d blocks", op, ops[op], blocks);
        errors++;
      end
    end
    if (checked < (BLOCKS - P - 3) * 64) begin
      $display("ERROR only %0d samples checked", checked);
      errors++;
    end
    if (load_checks < BLOCKS - 4) begin
      $display("ERROR only %0d loads checked", load_checks);
      errors++;
    end
    if (test == "slip" && (slips < blocks / 4 || slips > blocks / 2)) begin
      $display("ERROR %0d slips in %0d blocks at 0.5%% drift", slips, blocks);
      errors++;
    end
    if (test != "slip" && slips != 0) begin
      $display("ERROR %0d slips without drift", slips);
      errors++;
    end
    if ((test == "rx_reset" || test == "glitch") != (restarts != 0)) begin
      $display("ERROR %0d restarts", restarts);
      errors++;
    end
    if ((test == "clear") != (clears == 1) || clears != clear_blocks) begin
      $display("ERROR %0d clears in %0d blocks", clears, clear_blocks);
      errors++;
    end
    if (margin < 100.0) begin
      $display("ERROR latency margin %0.1f ns", margin);
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
