`timescale 1ns/1ps
// Register access, snapshot, readback and status crossings of the APB unit.
module apb_tb;

  logic        pclk       = 1'b0;
  logic        sym_clk    = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        pclk_rst_n = 1'b0;
  logic        sym_rst_n  = 1'b0;
  logic        rx_rst_n   = 1'b0;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [11:0] paddr      = '0;
  logic [31:0] pwdata     = '0;
  logic [3:0]  pstrb      = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        snap_req   = 1'b0;
  logic        snap_ack;
  logic        cfg_enable;
  logic        cfg_freeze;
  logic        cfg_clear;
  logic [15:0] cfg_step;
  logic [15:0] cfg_leak;
  logic [15:0] cfg_delta;
  logic        rb_req;
  logic [1:0]  rb_partition;
  logic [5:0]  rb_bin;
  logic        rb_ack     = 1'b0;
  logic [47:0] rb_data    = '0;
  logic        slip       = 1'b0;
  logic        restart    = 1'b0;
  logic        clear_done = 1'b0;
  logic [10:0] busy_cycles = '0;
  logic        busy_valid = 1'b0;
  logic        init_done  = 1'b0;
  logic        underrun   = 1'b0;
  logic        overrun    = 1'b0;
  int          errors     = 0;

  always #10.0 pclk = ~pclk;
  always #4.1665 sym_clk = ~sym_clk;
  always #5.208 rx_clk = ~rx_clk;

  // The sym and rx resets reach the pclk side through synchronizers, as at the top.
  logic sym_rst_pclk_n;
  logic rx_rst_pclk_n;

  ec_reset_sync u_sym_reset_pclk (
    .clk        (pclk),
    .rst_n      (sym_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (sym_rst_pclk_n)
  );

  ec_reset_sync u_rx_reset_pclk (
    .clk        (pclk),
    .rst_n      (rx_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rx_rst_pclk_n)
  );

  ec_apb #(.NUM_PARTITIONS(2), .LATENCY_SAMPLES(100)) dut (
    .pclk         (pclk),
    .pclk_rst_n   (pclk_rst_n),
    .apb_psel     (psel),
    .apb_penable  (penable),
    .apb_pwrite   (pwrite),
    .apb_paddr    (paddr),
    .apb_pwdata   (pwdata),
    .apb_pstrb    (pstrb),
    .apb_pprot    (3'd0),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .apb_irq      (irq),
    .sym_clk      (sym_clk),
    .sym_rst_n    (sym_rst_n),
    .sym_rst_pclk_n (sym_rst_pclk_n),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .cfg_enable   (cfg_enable),
    .cfg_freeze   (cfg_freeze),
    .cfg_clear    (cfg_clear),
    .cfg_step     (cfg_step),
    .cfg_leak     (cfg_leak),
    .cfg_delta    (cfg_delta),
    .rb_req       (rb_req),
    .rb_partition (rb_partition),
    .rb_bin       (rb_bin),
    .rb_ack       (rb_ack),
    .rb_data      (rb_data),
    .slip         (slip),
    .restart      (restart),
    .clear_done   (clear_done),
    .busy_cycles  (busy_cycles),
    .busy_valid   (busy_valid),
    .init_done    (init_done),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .rx_rst_pclk_n (rx_rst_pclk_n),
    .underrun     (underrun),
    .overrun      (overrun)
  );

  // APB MASTER
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? strobe : 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    read_data = prdata;
    error     = pslverr;
    if (pready !== 1'b1) begin
      $display("PREADY low at %0t", $time);
      errors++;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // A write and a read with no idle cycle between them: the read's setup phase ends on the edge after the
  // write's access phase.
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] data,
                                 input logic [11:0] read_address, input logic [31:0] expected);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b1;
    paddr   = write_address;
    pwdata  = data;
    pstrb   = 4'hF;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    if (pslverr !== 1'b0) begin
      $display("write %03h: PSLVERR %b before a read", write_address, pslverr);
      errors++;
    end
    #1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = read_address;
    pwdata  = 32'd0;
    pstrb   = 4'd0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    if (pslverr !== 1'b0 || prdata !== expected) begin
      $display("read %03h: %08h PSLVERR %b right after a write, expected %08h", read_address, prdata, pslverr,
               expected);
      errors++;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic        error;
    access(1'b1, address, data, 4'hF, unused, error);
    if (error !== expect_error) begin
      $display("write %03h: PSLVERR %b, expected %b", address, error, expect_error);
      errors++;
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] data;
    logic        error;
    access(1'b0, address, 32'd0, 4'd0, data, error);
    if (error !== expect_error || (!expect_error && data !== expected)) begin
      $display("read %03h: %08h PSLVERR %b, expected %08h PSLVERR %b", address, data, error, expected,
               expect_error);
      errors++;
    end
  endtask

  // SYM SIDE MODELS
  task automatic snapshot();
    @(posedge sym_clk);
    snap_req = 1'b1;
    wait (snap_ack === 1'b1);
    @(posedge sym_clk);
    snap_req = 1'b0;
    wait (snap_ack === 1'b0);
  endtask

  typedef enum int {SLIP, RESTART, CLEAR_DONE, BUSY_VALID, UNDERRUN, OVERRUN} event_t;

  task automatic set_event(input event_t which, input logic value);
    case (which)
      SLIP:       slip       = value;
      RESTART:    restart    = value;
      CLEAR_DONE: clear_done = value;
      BUSY_VALID: busy_valid = value;
      UNDERRUN:   underrun   = value;
      default:    overrun    = value;
    endcase
  endtask

  // One cycle of the event's source clock.
  task automatic pulse(input event_t which);
    if (which == UNDERRUN || which == OVERRUN) begin
      @(posedge rx_clk);
      #1;
      set_event(which, 1'b1);
      @(posedge rx_clk);
    end else begin
      @(posedge sym_clk);
      #1;
      set_event(which, 1'b1);
      @(posedge sym_clk);
    end
    #1;
    set_event(which, 1'b0);
  endtask

  // Answers a readback with a word made from its partition and bin.
  initial begin
    forever begin
      @(posedge sym_clk);
      if (rb_req === 1'b1 && rb_ack === 1'b0) begin
        repeat (5) @(posedge sym_clk);
        rb_data = {4'hA, 2'd0, rb_partition, 10'd0, rb_bin, 4'h5, 2'd0, rb_partition, 10'd0, rb_bin};
        rb_ack  = 1'b1;
        wait (rb_req === 1'b0);
        @(posedge sym_clk);
        rb_ack = 1'b0;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("%s at %0t", what, $time);
      errors++;
    end
  endtask

  initial begin
    #100;
    pclk_rst_n = 1'b1;
    sym_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    #100;

    // Reset values and identification
    check_reg(12'h000, {16'h4543, 8'h02, 8'd2});
    check_reg(12'h004, 32'd0);
    check_reg(12'h008, 32'h4000);
    check_reg(12'h00C, 32'h0000);
    check_reg(12'h010, 32'h0010);
    check_reg(12'h014, 32'd100);
    check_reg(12'h018, 32'd0);
    check_reg(12'h03C, 32'd0);
    check_reg(12'h040, 32'd0, 1'b1);
    write_reg(12'h040, 32'd1, 1'b1);
    write_reg(12'h800, 32'd1, 1'b1);
    check(!irq, "apb_irq low after reset");

    // Configuration and byte strobes
    write_reg(12'h008, 32'hFFFF_1234);
    write_reg(12'h00C, 32'h0000_0F0F);
    write_reg(12'h010, 32'h0000_2222);
    begin
      logic [31:0] unused;
      logic        error;
      access(1'b1, 12'h010, 32'h0000_99AA, 4'b0010, unused, error);
    end
    check_reg(12'h008, 32'h1234);
    check_reg(12'h010, 32'h9922);
    write_reg(12'h004, 32'h3);
    check_reg(12'h004, 32'h3);

    // Snapshot
    snapshot();
    check(cfg_enable && cfg_freeze && !cfg_clear && cfg_step == 16'h1234 && cfg_leak == 16'h0F0F &&
          cfg_delta == 16'h9922, "snapshot bundle");

    // Clear: one snapshot carries it, CTRL shows it until clear_done
    write_reg(12'h004, 32'h5);
    check_reg(12'h004, 32'h5);
    snapshot();
    check(cfg_clear && cfg_enable && !cfg_freeze, "snapshot with clear");
    check_reg(12'h004, 32'h5);
    snapshot();
    check(!cfg_clear, "clear in a second snapshot");
    pulse(CLEAR_DONE);
    #200;
    check_reg(12'h004, 32'h1);

    // Readback refused before initialisation, then served
    write_reg(12'h02C, 32'h0000_0105, 1'b1);
    init_done = 1'b1;
    #200;
    check_reg(12'h018, 32'h100);
    write_reg(12'h02C, 32'h0000_0205, 1'b1);
    write_reg(12'h02C, 32'h0000_0105);
    write_reg(12'h02C, 32'h0000_0003, 1'b1);
    check_reg(12'h02C, 32'h0000_0105);
    #600;
    check_reg(12'h030, 32'h1);
    check_reg(12'h034, 32'hFFA1_0005);
    check_reg(12'h038, 32'h0051_0005);

    // A read in the cycle after a COEF_SEL write sees the new selection, BUSY and no DONE
    write_then_read(12'h02C, 32'h0000_0104, 12'h030, 32'h2);
    #600;
    check_reg(12'h030, 32'h1);
    check_reg(12'h034, 32'hFFA1_0004);
    write_then_read(12'h02C, 32'h0000_0003, 12'h02C, 32'h0000_0003);
    #600;
    check_reg(12'h030, 32'h1);
    check_reg(12'h038, 32'h0050_0003);

    // Status events and counters
    repeat (3) pulse(SLIP);
    pulse(UNDERRUN);
    pulse(OVERRUN);
    pulse(OVERRUN);
    pulse(RESTART);
    #200;
    check_reg(12'h018, 32'h10F);
    check_reg(12'h01C, 32'd3);
    check_reg(12'h020, 32'd1);
    check_reg(12'h024, 32'd2);
    check(!irq, "apb_irq low with every flag disabled");

    // Interrupt enables: byte 0 only, flags OR enables, W1C of the last enabled flag
    write_reg(12'h03C, 32'hFFFF_FFF1);
    check_reg(12'h03C, 32'h1);
    @(posedge pclk);
    #1;
    check(irq, "apb_irq high with SLIP set and enabled");
    write_reg(12'h018, 32'h9);
    check_reg(12'h018, 32'h106);
    check_reg(12'h01C, 32'd0);
    check_reg(12'h024, 32'd2);
    check(!irq, "apb_irq low once SLIP is cleared");
    begin
      logic [31:0] unused;
      logic        error;
      access(1'b1, 12'h03C, 32'h0000_0004, 4'b1110, unused, error);
    end
    check_reg(12'h03C, 32'h1);
    write_reg(12'h03C, 32'h4);
    @(posedge pclk);
    #1;
    check(irq, "apb_irq high once OVERRUN is enabled");
    write_reg(12'h03C, 32'h0);
    @(posedge pclk);
    #1;
    check(!irq, "apb_irq low once every enable is cleared");

    // Busy maximum, cleared by its read
    busy_cycles = 11'd700;
    pulse(BUSY_VALID);
    #200;
    busy_cycles = 11'd650;
    pulse(BUSY_VALID);
    #200;
    check_reg(12'h028, 32'd700);
    check_reg(12'h028, 32'd0);

    // An APB reset keeps the snapshot and clears the registers
    pclk_rst_n = 1'b0;
    #50;
    pclk_rst_n = 1'b1;
    check_reg(12'h004, 32'd0);
    check_reg(12'h008, 32'h4000);
    check(cfg_step == 16'h1234 && cfg_enable, "snapshot kept over the APB reset");
    snapshot();
    check(cfg_step == 16'h4000 && !cfg_enable, "snapshot of reset values");

    // An APB reset just after the snapshot edge gives the sym side the reset values, never a mix
    write_reg(12'h008, 32'h0000_0123);
    write_reg(12'h004, 32'h1);
    @(posedge sym_clk);
    snap_req = 1'b1;
    wait (dut.snap_loaded === 1'b1);
    #1;
    pclk_rst_n = 1'b0;
    wait (snap_ack === 1'b1);
    check(cfg_step == 16'h4000 && !cfg_enable && !cfg_clear, "snapshot after an APB reset on its edge");
    @(posedge sym_clk);
    snap_req = 1'b0;
    wait (snap_ack === 1'b0);
    pclk_rst_n = 1'b1;
    #100;

    // A readback open over an APB reset completes after it
    write_reg(12'h02C, 32'h0000_0107);
    pclk_rst_n = 1'b0;
    #400;
    pclk_rst_n = 1'b1;
    #200;
    check_reg(12'h030, 32'h1);
    check_reg(12'h034, 32'hFFA1_0007);
    check_reg(12'h02C, 32'h0000_0107);

    // A sym reset before clear_done returns the clear to pending, and the first snapshot after it carries it
    write_reg(12'h004, 32'h5);
    snapshot();
    check(cfg_clear, "snapshot with clear before a sym reset");
    sym_rst_n = 1'b0;
    #100;
    check_reg(12'h004, 32'h5);
    sym_rst_n = 1'b1;
    #200;
    check_reg(12'h004, 32'h5);
    snapshot();
    check(cfg_clear && cfg_enable, "clear carried by the first snapshot after a sym reset");
    pulse(CLEAR_DONE);
    #200;
    check_reg(12'h004, 32'h1);
    snapshot();
    check(!cfg_clear, "clear carried twice after a sym reset");

    // A source reset neither makes an event nor loses one that comes as it ends: the slip toggle is high
    // over a sym reset, and an underrun follows the end of an rx reset at once.
    write_reg(12'h018, 32'hF);
    pulse(SLIP);
    #200;
    check_reg(12'h01C, 32'd1);
    sym_rst_n = 1'b0;
    #100;
    sym_rst_n = 1'b1;
    #200;
    check_reg(12'h01C, 32'd1);
    check_reg(12'h020, 32'd0);
    rx_rst_n = 1'b0;
    #100;
    rx_rst_n = 1'b1;
    pulse(UNDERRUN);
    #200;
    check_reg(12'h020, 32'd1);
    write_reg(12'h018, 32'hF);

    // A sym reset clears INIT_DONE at once and cancels a readback
    write_reg(12'h02C, 32'h0000_0001);
    sym_rst_n = 1'b0;
    init_done = 1'b0;
    #30;
    check_reg(12'h018, 32'h0);
    sym_rst_n = 1'b1;
    #200;
    check_reg(12'h030, 32'h0);

    if (errors != 0) begin
      $display("APB FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("APB PASS");
    $finish;
  end

endmodule
