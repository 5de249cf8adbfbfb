`timescale 1ns/1ps

module lockstep_tb;

  // CLOCKS AND TIMING
  localparam real SYM_PERIOD_NS  = 8.333;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real GUARD_NS       = 0.05;    // outputs are compared this long before every clock edge
  localparam real QUIET_NS       = 0.3;     // no asynchronous input changes this close to a clock edge
  localparam real RESET_MIN_NS   = 80.0;

  localparam int SAMPLE_CYCLES = 16;        // rx_clk cycles per ADC sample
  localparam int BLOCK_SAMPLES = 64;

  localparam int SYM  = 0;
  localparam int RX   = 1;
  localparam int PCLK = 2;
  localparam int SCAN = 3;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STEP           = 12'h008;
  localparam logic [11:0] REG_LEAK           = 12'h00c;
  localparam logic [11:0] REG_DELTA          = 12'h010;
  localparam logic [11:0] REG_LATENCY        = 12'h014;
  localparam logic [11:0] REG_STATUS         = 12'h018;
  localparam logic [11:0] REG_SLIP_COUNT     = 12'h01c;
  localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h020;
  localparam logic [11:0] REG_OVERRUN_COUNT  = 12'h024;
  localparam logic [11:0] REG_BUSY_MAX       = 12'h028;
  localparam logic [11:0] REG_COEF_SEL       = 12'h02c;
  localparam logic [11:0] REG_COEF_STATUS    = 12'h030;
  localparam logic [11:0] REG_COEF_RE        = 12'h034;
  localparam logic [11:0] REG_COEF_IM        = 12'h038;
  localparam logic [11:0] REG_IRQ_EN         = 12'h03c;
  localparam int          REGISTERS          = 16;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FREEZE = 32'h2;
  localparam logic [31:0] CTRL_CLEAR  = 32'h4;

  // PORTS
  logic [15:0] tx_sym;
  logic        tx_valid;
  logic        rx_clk;
  logic        rx_rst_n;
  logic [11:0] adc_data;
  logic        adc_valid;
  logic        pclk;
  logic        pclk_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        sym_clk;
  logic        sym_rst_n;
  logic        scan_clk;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  logic [13:0] dut_us_data;
  logic        dut_us_valid;
  logic [31:0] dut_prdata;
  logic        dut_pready;
  logic        dut_pslverr;
  logic        dut_irq;
  logic [7:0]  dut_scan_out;

  logic [13:0] reference_us_data;
  logic        reference_us_valid;
  logic [31:0] reference_prdata;
  logic        reference_pready;
  logic        reference_pslverr;
  logic        reference_irq;
  logic [7:0]  reference_scan_out;

  // The release under test: the working tree's RTL or a netlist of it
  dragonera_ec dut (
    .tx_sym      (tx_sym),
    .tx_valid    (tx_valid),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .us_data     (dut_us_data),
    .us_valid    (dut_us_valid),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (dut_prdata),
    .apb_pready  (dut_pready),
    .apb_pslverr (dut_pslverr),
    .apb_irq     (dut_irq),
    .sym_clk     (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

  // Release 1.1, renamed
  r11_dragonera_ec reference (
    .tx_sym      (tx_sym),
    .tx_valid    (tx_valid),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .us_data     (reference_us_data),
    .us_valid    (reference_us_valid),
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (reference_prdata),
    .apb_pready  (reference_pready),
    .apb_pslverr (reference_pslverr),
    .apb_irq     (reference_irq),
    .sym_clk     (sym_clk),
    .sym_rst_n   (sym_rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  // RUN SETTINGS
  int  seed       = 1;
  int  rx_ppm     = 0;
  int  timeout_us = 1000;
  bit  netlist    = 1'b0;
  real sym_period = SYM_PERIOD_NS;   // 7.576 at the fast grade
  real sym_half;
  real rx_half;

  // The bench draws every random number from one generator of its own, so that a seed gives the same
  // stimulus in every simulator.
  logic [31:0] random_state = 32'h1;
  bit          configured   = 1'b0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    netlist = $test$plusargs("netlist");
    void'($value$plusargs("period_ns=%f", sym_period));
    sym_half = sym_period / 2.0;
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;

    // A drift of up to 0.6% between rx_clk and sym_clk moves the block starts against the decimator, so
    // transmit slips also come without the slip event.
    rx_ppm = random_range(0, 12000) - 6000;
    void'($value$plusargs("rx_ppm=%d", rx_ppm));
    rx_half = sym_period * 1.25 * (1.0 - rx_ppm * 1.0e-6) / 2.0;
    configured = 1'b1;
  end

  // COMPARISON
  // Every output of both releases is compared GUARD_NS before every edge of every clock. In a netlist run
  // scan_out is never compared, and nothing is from the rise of test_mode to the end of the whole-block
  // reset that follows the test, because shifting through the stitched chains leaves other register
  // contents than the RTL's.
  bit        judging     = 1'b0;
  bit        test_window = 1'b0;
  longint    comparisons = 0;
  int        mismatches  = 0;
  int        printed     = 0;
  longint    edges [4]   = '{0, 0, 0, 0};
  string     clock_names [4] = '{"sym_clk", "rx_clk", "pclk", "scan_clk"};

  function automatic void report(int clock, string port, logic [31:0] under_test, logic [31:0] released);
    mismatches++;
    if (printed < 20) begin
      $display("MISMATCH at %0.3f ns before a %s edge: %s is %h, release 1.1 gives %h", $realtime, clock_names[clock],
               port, under_test, released);
      printed++;
    end
  endfunction

  function automatic void compare(int clock);
    edges[clock]++;
    if (!judging || (netlist && test_window))
      return;
    comparisons++;
    if (dut_us_data !== reference_us_data)
      report(clock, "us_data", 32'(dut_us_data), 32'(reference_us_data));
    if (dut_us_valid !== reference_us_valid)
      report(clock, "us_valid", 32'(dut_us_valid), 32'(reference_us_valid));
    if (dut_prdata !== reference_prdata)
      report(clock, "apb_prdata", dut_prdata, reference_prdata);
    if (dut_pready !== reference_pready)
      report(clock, "apb_pready", 32'(dut_pready), 32'(reference_pready));
    if (dut_pslverr !== reference_pslverr)
      report(clock, "apb_pslverr", 32'(dut_pslverr), 32'(reference_pslverr));
    if (dut_irq !== reference_irq)
      report(clock, "apb_irq", 32'(dut_irq), 32'(reference_irq));
    if (!netlist && dut_scan_out !== reference_scan_out)
      report(clock, "scan_out", 32'(dut_scan_out), 32'(reference_scan_out));
  endfunction

  // Activity seen at the ports, so that a passing run shows what it compared
  int us_pulses     = 0;
  int us_nonzero    = 0;
  int irq_rises     = 0;
  int slverr_count  = 0;
  int prdata_change = 0;

  always @(posedge rx_clk) begin
    if (judging && reference_us_valid === 1'b1) begin
      us_pulses++;
      if (reference_us_data != '0)
        us_nonzero++;
    end
  end

  always @(posedge reference_irq)
    if (judging)
      irq_rises++;

  always @(posedge reference_pslverr)
    if (judging)
      slverr_count++;

  always @(reference_prdata)
    if (judging)
      prdata_change++;

  // CLOCK GENERATORS
  // Each generator compares the outputs just before it moves its clock. The test sequence takes scan_clk
  // over with scan_clk_free low and moves it through drive_scan_clk.
  real next_edge [4] = '{0.0, 0.0, 0.0, 0.0};
  real last_edge = 0.0;
  bit  scan_clk_free = 1'b1;

  always @(sym_clk or rx_clk or pclk or scan_clk)
    last_edge = $realtime;

  initial begin
    sym_clk = 1'b0;
    wait (configured);
    #(0.7 + random_range(0, 4000) / 1000.0);
    forever begin
      next_edge[SYM] = $realtime + sym_half;
      #(sym_half - GUARD_NS);
      compare(SYM);
      #(GUARD_NS);
      sym_clk = ~sym_clk;
    end
  end

  initial begin
    rx_clk = 1'b0;
    wait (configured);
    #(1.3 + random_range(0, 5000) / 1000.0);
    forever begin
      next_edge[RX] = $realtime + rx_half;
      #(rx_half - GUARD_NS);
      compare(RX);
      #(GUARD_NS);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (configured);
    #(2.1 + random_range(0, 9000) / 1000.0);
    forever begin
      next_edge[PCLK] = $realtime + PCLK_PERIOD_NS / 2.0;
      #(PCLK_PERIOD_NS / 2.0 - GUARD_NS);
      compare(PCLK);
      #(GUARD_NS);
      pclk = ~pclk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (configured);
    #(3.1 + random_range(0, 19000) / 1000.0);
    forever begin
      next_edge[SCAN] = $realtime + SCAN_PERIOD_NS / 2.0;
      #(SCAN_PERIOD_NS / 2.0 - GUARD_NS);
      if (scan_clk_free) begin
        compare(SCAN);
        #(GUARD_NS);
        scan_clk = ~scan_clk;
      end else begin
        #(GUARD_NS);
      end
    end
  end

  task automatic drive_scan_clk(logic value);
    compare(SCAN);
    #(GUARD_NS);
    scan_clk = value;
  endtask

  // An asynchronous input moves only where no clock edge is near, so that both releases, and a netlist
  // whose clock tree adds zero-delay stages, see it on the same side of every edge.
  function automatic bit quiet();
    if ($realtime - last_edge < QUIET_NS)
      return 1'b0;
    for (int clock = 0; clock < 4; clock++) begin
      if (clock == SCAN && !scan_clk_free)
        continue;
      if (next_edge[clock] - $realtime < QUIET_NS && next_edge[clock] - $realtime > -QUIET_NS)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!quiet())
      #0.1;
  endtask

  // TRANSMIT SYMBOLS
  // xorshift symbols every sym_clk cycle, with tx_valid low for tx_gap cycles after a gap begins
  logic [31:0] tx_state = 32'h1234_5678;
  int          tx_gap   = 0;
  bit          test_active = 1'b0;

  initial begin
    tx_sym   = '0;
    tx_valid = 1'b0;
    forever begin
      @(posedge sym_clk);
      #1;
      if (!test_active) begin
        tx_state = tx_state ^ (tx_state << 13);
        tx_state = tx_state ^ (tx_state >> 17);
        tx_state = tx_state ^ (tx_state << 5);
        if (tx_gap == 0 && tx_state[31:22] == 10'h3ff)
          tx_gap = 1 + int'(tx_state[7:0]);
        tx_sym   = tx_state[15:0];
        tx_valid = tx_gap == 0;
        if (tx_gap > 0)
          tx_gap--;
      end
    end
  end

  // ADC SAMPLES
  // One sample every SAMPLE_CYCLES rx_clk cycles. adc_pause lengthens one interval (a late sample moves the
  // next block start against the decimator) and adc_early shortens one below the overrun limit.
  logic [11:0] adc_state  = 12'h5a5;
  int          adc_wait   = 5;
  int          adc_pause  = 0;
  int          adc_early  = 0;
  int          rx_samples = 0;    // samples since the rx side last left reset, as the design counts them
  int          rx_edges   = 0;

  initial begin
    adc_data  = '0;
    adc_valid = 1'b0;
    forever begin
      @(posedge rx_clk);
      rx_edges = rx_rst_n === 1'b1 ? rx_edges + 1 : 0;
      #1;
      if (!test_active) begin
        adc_valid = 1'b0;
        if (adc_wait == 0) begin
          adc_state = {adc_state[10:0], adc_state[11] ^ adc_state[10] ^ adc_state[9] ^ adc_state[3]};
          adc_data  = adc_state ^ {tx_sym[11:0]};
          adc_valid = 1'b1;
          if (rx_edges > 3)
            rx_samples++;
          adc_wait  = SAMPLE_CYCLES - 1 + adc_pause;
          adc_pause = 0;
          if (adc_early > 0) begin
            adc_wait  = adc_early;
            adc_early = 0;
          end
        end else begin
          adc_wait--;
        end
      end
    end
  end

  // APB MASTER
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  end

  // Setup phase from the next pclk edge, or at once when the caller stands just after an edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit now, output logic [31:0] read_data);
    if (!now) begin
      @(posedge pclk);
      #1;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'(random_word());
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'(random_word());
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    read_data = reference_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, 4'hf, 1'b0, ignored);
  endtask

  logic [3:0] flags_seen    = '0;
  int         busy_max_seen = 0;
  int         latency_seen  = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data);
    if (reference_pslverr === 1'b0) begin
      if (address == REG_STATUS)
        flags_seen |= data[3:0];
      if (address == REG_BUSY_MAX && int'(data) > busy_max_seen)
        busy_max_seen = int'(data);
      if (address == REG_LATENCY)
        latency_seen = int'(data);
    end
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Register traffic between events: mostly reads of every register, some W1C of the flags and IRQ_EN
  // writes, so that apb_irq moves, and idle stretches.
  task automatic apb_traffic(real duration_ns);
    real         until_ns;
    logic [31:0] data;
    int          choice;
    until_ns = $realtime + duration_ns;
    while ($realtime < until_ns) begin
      choice = random_range(0, 99);
      if (choice < 45)
        apb_read(12'(4 * random_range(0, REGISTERS - 1)), data);
      else if (choice < 50)
        apb_access(1'b1, REG_STATUS, 32'(random_range(0, 15)), 4'(random_word()), 1'b0, data);
      else if (choice < 54)
        apb_access(1'b1, REG_IRQ_EN, 32'(random_word()), 4'(random_word()), 1'b0, data);
      else
        wait_pclk(random_range(1, 40));
    end
  endtask

  // Every register read, every writable one written with random data and strobes, read-only and unmapped
  // addresses written, then a working configuration back
  task automatic sweep_registers();
    logic [31:0] data;
    for (int index = 0; index < REGISTERS; index++)
      apb_read(12'(4 * index), data);
    for (int index = 0; index < REGISTERS; index++)
      apb_access(1'b1, 12'(4 * index) | 12'(random_range(0, 3)), random_word(), 4'(random_word()), 1'b0, data);
    for (int index = 0; index < REGISTERS; index++)
      apb_read(12'(4 * index), data);
    apb_read(12'h040, data);
    apb_access(1'b1, 12'h040 + 12'(4 * random_range(0, 1007)), random_word(), 4'hf, 1'b0, data);
    apb_read(12'hffc, data);
    configure(1'b1);
  endtask

  task automatic configure(bit enable);
    apb_write(REG_STEP, 32'(16'h1000 + random_range(0, 16'h3000)));
    apb_write(REG_LEAK, 32'(random_range(0, 255)));
    apb_write(REG_DELTA, 32'(16'h0010 + random_range(0, 16'h00f0)));
    apb_write(REG_CTRL, enable ? CTRL_ENABLE : 32'h0);
    apb_write(REG_IRQ_EN, 32'(random_range(0, 15)));
  endtask

  // Wait for the sample that ends a block on the rx side, then the given time
  task automatic wait_block_start(real offset_ns);
    int target;
    target = (rx_samples / BLOCK_SAMPLES + 1) * BLOCK_SAMPLES;
    while (rx_samples < target)
      @(posedge rx_clk);
    #(offset_ns);
  endtask

  // EVENTS
  typedef enum int {
    SYM_RESET, RX_RESET, PCLK_RESET, POWER_UP, CLEAR, FREEZE, SLIP, OVERRUN, TX_GAP, RESTART,
    READBACK_IDLE, READBACK_BUSY, TEST_MODE, SWEEP, EVENT_KINDS
  } event_t;

  int  event_count = 0;
  int  readback_polls [2] = '{0, 0};

  int nonzero_before = 0;

  function automatic void announce(string what);
    event_count++;
    $display("event %0d at %0.1f ns: %s (%0d nonzero us_data words since the last event)", event_count,
             $realtime, what, us_nonzero - nonzero_before);
    nonzero_before = us_nonzero;
  endfunction

  task automatic pulse_reset(bit sym, bit rx, bit apb);
    real length_ns;
    length_ns = RESET_MIN_NS + random_range(0, 200000) / 1000.0;
    wait_quiet();
    if (sym)
      sym_rst_n = 1'b0;
    if (rx)
      rx_rst_n = 1'b0;
    if (apb)
      pclk_rst_n = 1'b0;
    #(length_ns);
    wait_quiet();
    sym_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    pclk_rst_n = 1'b1;
    if (rx)
      rx_samples = 0;
  endtask

  // A readback, as software does it: write COEF_SEL, poll COEF_STATUS for DONE, read both parts
  task automatic read_coefficient(int kind);
    logic [31:0] data;
    int          polls;
    apb_write(REG_COEF_SEL, 32'(random_range(0, 1) << 8 | random_range(0, 63)));
    polls = 0;
    do begin
      apb_read(REG_COEF_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    apb_read(REG_COEF_RE, data);
    apb_read(REG_COEF_IM, data);
    readback_polls[kind] = polls;
  endtask

  task automatic run_event(event_t kind);
    logic [31:0] data;
    logic [31:0] count;
    case (kind)
      SYM_RESET: begin
        announce("sym_rst_n alone");
        pulse_reset(1'b1, 1'b0, 1'b0);
      end
      RX_RESET: begin
        announce("rx_rst_n alone");
        pulse_reset(1'b0, 1'b1, 1'b0);
      end
      PCLK_RESET: begin
        // The first transfer after the reset has its setup phase in the first pclk cycle.
        announce("pclk_rst_n alone, then an access in the first cycle after it");
        @(posedge pclk);
        #3;
        pulse_reset(1'b0, 1'b0, 1'b1);
        @(posedge pclk);
        #1;
        apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, 1'b1, data);
        configure(1'b1);
      end
      POWER_UP: begin
        announce("all three resets, initialisation");
        pulse_reset(1'b1, 1'b1, 1'b1);
        configure(1'b1);
      end
      CLEAR: begin
        announce("CTRL.CLEAR");
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
      end
      FREEZE: begin
        announce("FREEZE on");
        apb_write(REG_CTRL, CTRL_ENABLE | CTRL_FREEZE);
        apb_traffic(4000.0 + random_range(0, 16000));
        announce("FREEZE off");
        apb_write(REG_CTRL, CTRL_ENABLE);
      end
      SLIP: begin
        // Two to four late sample periods move the block start by as many decimated samples, a slip of 65.
        announce("ADC samples late, a transmit slip");
        adc_pause = SAMPLE_CYCLES * random_range(2, 4);
        wait_block_start(2000.0);
        apb_read(REG_STATUS, data);
        apb_read(REG_SLIP_COUNT, count);
        $display("  STATUS %h, SLIP_COUNT %0d after the next load", data, count);
      end
      OVERRUN: begin
        announce("ADC sample too soon, an overrun");
        adc_early = random_range(2, 10);
        wait_pclk(30);
        apb_read(REG_STATUS, data);
        apb_read(REG_OVERRUN_COUNT, count);
        $display("  STATUS %h, OVERRUN_COUNT %0d", data, count);
      end
      TX_GAP: begin
        announce("tx_valid low for a stretch");
        tx_gap = random_range(100, 3000);
      end
      RESTART: begin
        announce("ENABLE off");
        apb_write(REG_CTRL, 32'h0);
        apb_traffic(1000.0 + random_range(0, 14000));
        announce("ENABLE on");
        apb_write(REG_CTRL, CTRL_ENABLE);
      end
      READBACK_IDLE: begin
        // The bin pass ends about 3.8 us after the block start, so from 4.5 us on u_coef is free.
        wait_block_start(4500.0 + random_range(0, 4000));
        announce("coefficient readback, bin pass idle");
        read_coefficient(0);
        $display("  DONE after %0d polls", readback_polls[0]);
      end
      READBACK_BUSY: begin
        // The bin pass runs from about 1.4 to 3.8 us after the block start.
        wait_block_start(1600.0 + random_range(0, 1200));
        announce("coefficient readback during the bin pass");
        read_coefficient(1);
        $display("  DONE after %0d polls", readback_polls[1]);
      end
      TEST_MODE: begin
        run_test_mode();
      end
      SWEEP: begin
        announce("every register read and written");
        sweep_registers();
      end
      default: ;
    endcase
  endtask

  // TEST MODE
  // The sequence of the test-control note: enter with scan_en and scan_clk low, shift, capture with two
  // functional pulses and one scan_clk pulse, shift again, leave, and the exit reset of the pclk logic.
  // A shift ends 1 ns after its last rising edge, with scan_clk high. In its low phases a reset port may
  // pulse, as a pattern that tests a reset does.
  task automatic shift(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        #(SCAN_PERIOD_NS / 2.0 - 1.0 - GUARD_NS);
        drive_scan_clk(1'b0);
        if (random_range(0, 31) == 0) begin
          #2;
          case (random_range(0, 2))
            0: sym_rst_n = 1'b0;
            1: rx_rst_n = 1'b0;
            default: pclk_rst_n = 1'b0;
          endcase
          #10;
          sym_rst_n  = 1'b1;
          rx_rst_n   = 1'b1;
          pclk_rst_n = 1'b1;
          #(SCAN_PERIOD_NS / 2.0 - 12.0 - GUARD_NS);
        end else begin
          #(SCAN_PERIOD_NS / 2.0 - GUARD_NS);
        end
      end
      drive_scan_clk(1'b1);
      #1;
      scan_in = 8'(random_word());
    end
  endtask

  // Cycles count in scan_clk periods from the last shift edge. scan_en falls in cycle 0, scan_clk pulses
  // once in cycle 3 and scan_en rises before the first shift edge of cycle 4.
  task automatic capture();
    real start_ns;
    real fall_ns;
    start_ns = $realtime - 1.0;

    // APB inputs stand from before scan_en falls until it rises.
    apb_psel    = 1'(random_word());
    apb_penable = 1'(random_word());
    apb_pwrite  = 1'(random_word());
    apb_paddr   = 12'(4 * random_range(0, REGISTERS - 1));
    apb_pwdata  = random_word();
    apb_pstrb   = 4'(random_word());

    fall_ns = start_ns + 2.0 + random_range(0, 37000) / 1000.0;
    if (fall_ns < start_ns + SCAN_PERIOD_NS / 2.0) begin
      #(fall_ns - $realtime);
      scan_en = 1'b0;
      #(start_ns + SCAN_PERIOD_NS / 2.0 - GUARD_NS - $realtime);
      drive_scan_clk(1'b0);
    end else begin
      #(start_ns + SCAN_PERIOD_NS / 2.0 - GUARD_NS - $realtime);
      drive_scan_clk(1'b0);
      #(fall_ns - $realtime);
      scan_en = 1'b0;
    end
    #(start_ns + 3.0 * SCAN_PERIOD_NS - GUARD_NS - $realtime);
    drive_scan_clk(1'b1);
    #(SCAN_PERIOD_NS / 2.0 - GUARD_NS);
    drive_scan_clk(1'b0);
    #(2.0 + random_range(0, 13000) / 1000.0);
    scan_en = 1'b1;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(start_ns + 4.0 * SCAN_PERIOD_NS - GUARD_NS - $realtime);
  endtask

  task automatic run_test_mode();
    logic [31:0] data;
    int          patterns;

    // ENTER
    @(negedge scan_clk);
    scan_clk_free = 1'b0;
    #(SCAN_PERIOD_NS / 4.0);
    announce("test mode entered");
    test_active = 1'b1;
    test_window = 1'b1;
    adc_valid   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    wait_quiet();
    test_mode = 1'b1;
    #(3.0 * SCAN_PERIOD_NS);
    wait_quiet();
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS / 4.0);

    // SHIFT AND CAPTURE
    patterns = random_range(2, 4);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      shift(random_range(8, 40));
      capture();
    end
    shift(random_range(8, 40));
    #(SCAN_PERIOD_NS / 2.0 - 1.0 - GUARD_NS);
    drive_scan_clk(1'b0);
    $display("  %0d patterns of shift and capture", patterns);

    // LEAVE
    #(SCAN_PERIOD_NS / 4.0);
    wait_quiet();
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS / 4.0);
    wait_quiet();
    test_mode = 1'b0;
    #(3.0 * SCAN_PERIOD_NS);
    announce("test mode left, exit reset of the pclk logic");
    test_active   = 1'b0;
    scan_clk_free = 1'b1;
    pulse_reset(1'b0, 1'b0, 1'b1);
    apb_traffic(2000.0 + random_range(0, 3000));

    // The registers behind the ports still hold what the test left, which differs between a netlist and
    // the RTL, so the block is reset as a whole before the netlist is judged again.
    announce("all three resets after the test");
    pulse_reset(1'b1, 1'b1, 1'b1);
    test_window = 1'b0;
    configure(1'b1);
  endtask

  // SEQUENCE
  event_t plan [$];

  initial begin
    logic [31:0] data;
    real         gap_ns;

    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    sym_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    pclk_rst_n = 1'b1;
    #0.5;
    if (netlist)
      $display("lockstep seed %0d, sym_clk %0.3f ns, rx_clk %0d ppm against sym_clk, netlist run", seed, sym_period,
               rx_ppm);
    else
      $display("lockstep seed %0d, sym_clk %0.3f ns, rx_clk %0d ppm against sym_clk", seed, sym_period, rx_ppm);

    // POWER-UP
    // Every register and memory of both releases starts at random, so nothing is judged before the resets
    // have acted on every clock.
    sym_rst_n  = 1'b0;
    rx_rst_n   = 1'b0;
    pclk_rst_n = 1'b0;
    #(RESET_MIN_NS);
    judging = 1'b1;
    #(RESET_MIN_NS);
    wait_quiet();
    sym_rst_n  = 1'b1;
    rx_rst_n   = 1'b1;
    pclk_rst_n = 1'b1;
    announce("power-up reset released");
    wait_pclk(3);
    configure(1'b1);

    // EVENTS
    for (int kind = 0; kind < EVENT_KINDS; kind++)
      plan.push_back(event_t'(kind));
    for (int index = plan.size() - 1; index > 0; index--) begin
      int     other;
      event_t held;
      other        = random_range(0, index);
      held         = plan[index];
      plan[index]  = plan[other];
      plan[other]  = held;
    end
    // After a reset the output is 0 until initialisation, P blocks and the latency have passed (about
    // 50 us), so the next event waits until cancelled samples flow again.
    apb_traffic(50000.0);
    foreach (plan[index]) begin
      run_event(plan[index]);
      if (plan[index] inside {SYM_RESET, RX_RESET, PCLK_RESET, POWER_UP, TEST_MODE})
        gap_ns = 55000.0 + random_range(0, 20000);
      else
        gap_ns = 2000.0 + random_range(0, 10000);
      apb_traffic(gap_ns);
    end

    // END
    for (int index = 0; index < REGISTERS; index++)
      apb_read(12'(4 * index), data);
    wait_pclk(4);
    $display("compared %0d times at %0d sym_clk, %0d rx_clk, %0d pclk and %0d scan_clk edges", comparisons,
             edges[SYM], edges[RX], edges[PCLK], edges[SCAN]);
    $display("release 1.1 gave %0d us_valid pulses (%0d nonzero words), %0d apb_irq rises, %0d PSLVERR, %0d read data changes",
             us_pulses, us_nonzero, irq_rises, slverr_count, prdata_change);
    $display("readback polls: %0d with the bin pass idle, %0d during it", readback_polls[0], readback_polls[1]);
    $display("STATUS flags read (RESTART, OVERRUN, UNDERRUN, SLIP): %b, BUSY_MAX up to %0d, LATENCY %0d", flags_seen,
             busy_max_seen, latency_seen);
    if (mismatches == 0 && comparisons > 0) begin
      $display("LOCKSTEP PASS seed %0d: %0d events, %0.1f us", seed, event_count, $realtime / 1000.0);
      $finish;
    end else begin
      $display("LOCKSTEP FAIL seed %0d: %0d mismatches", seed, mismatches);
      $fatal(1, "lockstep mismatch");
    end
  end

  initial begin
    #(timeout_us * 1000.0);
    $display("LOCKSTEP FAIL seed %0d: not finished after %0d us", seed, timeout_us);
    $fatal(1, "lockstep time-out");
  end

endmodule
