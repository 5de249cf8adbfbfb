// Reports where the design's blocks start in the bench's sample stream, against the bench's own block phase.
module probe_monitor;

  // PROBES
  wire       rx_clk       = dragonera_ec_tb.dut.u_ups_rx.clk;
  wire       rx_running   = dragonera_ec_tb.dut.u_ups_rx.rst_n;
  wire       accept       = dragonera_ec_tb.dut.u_ups_rx.accept;
  wire [9:0] sample_count = dragonera_ec_tb.dut.u_ups_rx.sample_count;
  wire       sym_running  = dragonera_ec_tb.dut.u_seq.rst_n;
  wire       block_start  = dragonera_ec_tb.dut.u_seq.block_start;
  wire [9:0] pointer      = dragonera_ec_tb.dut.u_seq.u_start.pointer;
  wire       pclk         = dragonera_ec_tb.dut.u_apb.pclk;
  wire       snap_capture = dragonera_ec_tb.dut.u_apb.snap_capture;

  // SETTINGS
  string run_name   = "";
  string phase_used = "block_phase";   // the bench variable that places the run's blocks
  bit    stepped    = 1'b0;            // the run steps its resets against block ends
  real   sym_ns;
  real   sample_ns;
  real   block_ns;
  real   near_ns;

  initial begin
    if (!$value$plusargs("probe_run=%s", run_name))
      run_name = dragonera_ec_tb.test_name;
    void'($value$plusargs("probe_phase=%s", phase_used));
    stepped = $test$plusargs("probe_stepped");
    if (phase_used != "block_phase" && phase_used != "rx_origin")
      $display("probe: unknown +probe_phase=%s", phase_used);
    #1;
    sym_ns    = dragonera_ec_tb.sym_period;
    sample_ns = 16.0 * dragonera_ec_tb.rx_period;
    block_ns  = 64.0 * sample_ns;
    near_ns   = 5.0 * sample_ns;
  end

  function automatic int wrap(int value);
    return ((value % 64) + 64) % 64;
  endfunction

  function automatic string cycles(real time_ns);
    return $sformatf("%0.1f", time_ns / sym_ns);
  endfunction

  // RX SIDE BLOCK ENDS
  // The edge that takes a sample is the one at which the design's input register loads it, as the interface
  // counts, and the count follows on the next edge. The bench's adc_bus is read here before its own update.
  int  register_index = -1;     // bench index of the sample in the design's input register
  real register_ns    = -1.0;   // rx_clk edge that loaded it
  int  end_index      = -1;     // bench index of the last sample of the latest design block
  real end_ns         = -1.0;   // rx_clk edge that took it
  real cross_ns       = -1.0;   // last sym-side pointer crossing

  always @(posedge rx_clk) begin
    if (!dragonera_ec_tb.test_active && rx_running === 1'b1 && accept === 1'b1 && sample_count[5:0] == 6'd63) begin
      end_index = register_index;
      end_ns    = register_ns;
    end
    register_index = dragonera_ec_tb.adc_valid === 1'b1 ? dragonera_ec_tb.adc_bus : -1;
    register_ns    = $realtime;
  end

  // An rx reset restarts the design's count, so no block end before it places anything after it.
  always @(posedge rx_running) begin
    end_index = -1;
    end_ns    = -1.0;
    estimate_waiting();
  end

  // SYM-SIDE POINTER CROSSING
  logic [9:0] pointer_before = '0;

  always @(pointer) begin
    if (pointer[5:0] == 6'd0 && pointer == pointer_before + 10'd1 && sym_running === 1'b1) begin
      cross_ns = $realtime;
      place_waiting();
    end
    pointer_before = pointer;
  end

  // BLOCK STARTS
  // Runs of block starts that read alike are printed as one line.
  string line_key   = "";
  int    line_first = 0;
  int    line_last  = 0;
  int    line_count = 0;

  int starts         = 0;
  int judged         = 0;
  int agreed         = 0;
  int design_phases [$];   // in order of appearance
  int bench_phases  [$];
  int first_design   = -1; // at the first block start that the bench's phase places
  int first_bench    = -1;

  function automatic void flush_line();
    if (line_count == 1)
      $display("probe: design block start at bench sample %0d: %s", line_first, line_key);
    else if (line_count > 1)
      $display("probe: design block starts at bench samples %0d to %0d (%0d blocks): %s", line_first, line_last,
               line_count, line_key);
    line_count = 0;
  endfunction

  function automatic void note_phase(ref int phases [$], input int phase);
    foreach (phases[index])
      if (phases[index] == phase)
        return;
    phases.push_back(phase);
  endfunction

  bit  window_open = 1'b0;
  real window_from;
  real window_min  = 1.0e9;
  real window_max  = -1.0;
  int  windows     = 0;

  always @(posedge block_start) begin
    int    first;
    int    design_phase;
    int    block_phase;
    int    origin;
    int    bench_phase;
    string key;

    if (!dragonera_ec_tb.test_active) begin
      starts++;
      if (end_index < 0) begin
        $display("probe: design block start at %0.1f ns with no block end seen since the rx reset", $realtime);
      end else begin
        first        = end_index + 1;
        design_phase = wrap(first);
        block_phase  = dragonera_ec_tb.block_phase;
        origin       = dragonera_ec_tb.rx_origin;
        bench_phase  = phase_used == "rx_origin" ? wrap(origin) : block_phase;
        note_phase(design_phases, design_phase);
        if (bench_phase >= 0) begin
          note_phase(bench_phases, bench_phase);
          if (judged == 0) begin
            first_design = design_phase;
            first_bench  = bench_phase;
          end
          judged++;
          if (wrap(first - bench_phase) == 0)
            agreed++;
        end

        key = $sformatf("design phase %0d, block_phase %0d (offset %s), rx_origin phase %0d (offset %0d)", design_phase,
                        block_phase, block_phase < 0 ? "unset" : $sformatf("%0d", wrap(first - block_phase)),
                        wrap(origin), wrap(first - origin));
        if (line_count > 0 && key == line_key) begin
          line_last = first;
          line_count++;
        end else begin
          flush_line();
          line_key   = key;
          line_first = first;
          line_last  = first;
          line_count = 1;
        end

        window_open = 1'b1;
        window_from = end_ns;
      end
    end
  end

  // Every change of the bench's phase, with the bench's sample count at that moment.
  always @(dragonera_ec_tb.block_phase or dragonera_ec_tb.rx_origin) begin
    if ($realtime > 0.0) begin
      flush_line();
      $display("probe: bench block_phase %0d, rx_origin %0d (phase %0d) at %0.1f ns, bench sample %0d",
               dragonera_ec_tb.block_phase, dragonera_ec_tb.rx_origin, wrap(dragonera_ec_tb.rx_origin), $realtime,
               dragonera_ec_tb.adc_sent);
    end
  end

  // SNAPSHOT WINDOW
  // From the rx_clk edge that took a block's last sample to the pclk edge that takes that block's snapshot.
  // A sym reset in between cancels the block's snapshot.
  always @(negedge sym_running)
    window_open = 1'b0;

  always @(posedge pclk) begin
    real window;
    if (snap_capture === 1'b1 && window_open) begin
      window      = $realtime - window_from;
      window_open = 1'b0;
      windows++;
      if (window < window_min)
        window_min = window;
      if (window > window_max)
        window_max = window;
    end
  end

  // RESET ASSERTIONS
  // Each assertion is placed against the rx_clk edge that took the last sample of the latest block, and
  // against that block end's pointer crossing on the sym side. An assertion more than half a block after an
  // edge belongs to the next block end and reads negative. One that comes before its crossing waits for it,
  // and where the reset stops the crossing, the delay from edge to crossing of the block before stands in.
  // The stepped rounds are those within five samples of a block end.
  typedef struct {
    int  near;
    int  far;
    int  unplaced;
    int  estimated;
    real end_min;
    real end_max;
    real cross_min;
    real cross_max;
    real far_min;
    real far_max;
  } reset_range_t;

  typedef struct {
    int  kind;
    real time_ns;
    real from_end;
  } waiting_t;

  reset_range_t ranges [3];
  string        reset_names [3] = '{"sym", "rx", "pclk"};
  waiting_t     waiting [$];         // near assertions before their crossing
  real          cross_end  = -1.0;   // block end of the last crossing
  real          last_delay = 0.0;    // from block end to crossing, last seen

  initial begin
    foreach (ranges[kind]) begin
      ranges[kind].near      = 0;
      ranges[kind].far       = 0;
      ranges[kind].unplaced  = 0;
      ranges[kind].estimated = 0;
      ranges[kind].end_min   = 1.0e9;
      ranges[kind].end_max   = -1.0e9;
      ranges[kind].cross_min = 1.0e9;
      ranges[kind].cross_max = -1.0e9;
      ranges[kind].far_min   = 1.0e9;
      ranges[kind].far_max   = -1.0e9;
    end
  end

  function automatic void note_cross(int kind, real from_cross);
    if (from_cross < ranges[kind].cross_min)
      ranges[kind].cross_min = from_cross;
    if (from_cross > ranges[kind].cross_max)
      ranges[kind].cross_max = from_cross;
  endfunction

  function automatic void estimate_waiting();
    foreach (waiting[index]) begin
      note_cross(waiting[index].kind, waiting[index].from_end - last_delay);
      ranges[waiting[index].kind].estimated++;
    end
    waiting.delete();
  endfunction

  // A crossing within five samples of the latest block end is that block end's, and places the assertions
  // that waited for it. Older ones lost their crossing to a reset.
  function automatic void place_waiting();
    if (end_ns < 0.0 || cross_ns - end_ns > near_ns)
      return;
    cross_end = end_ns;
    foreach (waiting[index]) begin
      if (waiting[index].time_ns > end_ns - near_ns) begin
        note_cross(waiting[index].kind, waiting[index].time_ns - cross_ns);
      end else begin
        note_cross(waiting[index].kind, waiting[index].from_end - last_delay);
        ranges[waiting[index].kind].estimated++;
      end
    end
    waiting.delete();
    last_delay = cross_ns - end_ns;
  endfunction

  function automatic void note_reset(int kind);
    real      from_end;
    waiting_t entry;

    if ($realtime < 1.0 || dragonera_ec_tb.test_active)
      return;
    if (end_ns < 0.0) begin
      ranges[kind].unplaced++;
      return;
    end
    from_end = $realtime - end_ns;
    if (from_end > block_ns / 2.0)
      from_end -= block_ns;

    if (from_end > near_ns || from_end < -near_ns) begin
      ranges[kind].far++;
      if (from_end < ranges[kind].far_min)
        ranges[kind].far_min = from_end;
      if (from_end > ranges[kind].far_max)
        ranges[kind].far_max = from_end;
      return;
    end

    ranges[kind].near++;
    if (from_end < ranges[kind].end_min)
      ranges[kind].end_min = from_end;
    if (from_end > ranges[kind].end_max)
      ranges[kind].end_max = from_end;
    if (from_end >= 0.0 && cross_end == end_ns) begin
      note_cross(kind, $realtime - cross_ns);
    end else begin
      entry.kind     = kind;
      entry.time_ns  = $realtime;
      entry.from_end = from_end;
      waiting.push_back(entry);
    end
  endfunction

  always @(negedge dragonera_ec_tb.sym_rst_n)
    note_reset(0);

  always @(negedge dragonera_ec_tb.rx_rst_n)
    note_reset(1);

  always @(negedge dragonera_ec_tb.pclk_rst_n)
    note_reset(2);

  // REPORT
  function automatic string phase_text(int first, int phases [$]);
    if (first < 0)
      return "unset";
    if (phases.size() > 1)
      return $sformatf("%0d (+%0d)", first, phases.size() - 1);
    return $sformatf("%0d", first);
  endfunction

  function automatic string reset_ranges();
    string texts [3];
    string names;
    string result;

    estimate_waiting();
    foreach (ranges[kind]) begin
      texts[kind] = "";
      if (ranges[kind].near > 0) begin
        $display("probe: %0d %s resets near a block end: %0.1f to %0.1f ns from the rx_clk edge, %s to %s sym_clk cycles from the crossing%s",
                 ranges[kind].near, reset_names[kind], ranges[kind].end_min, ranges[kind].end_max,
                 cycles(ranges[kind].cross_min), cycles(ranges[kind].cross_max),
                 ranges[kind].estimated == 0 ? "" : $sformatf(" (%0d with the delay of the block before)",
                                                              ranges[kind].estimated));
        texts[kind] = $sformatf("%s..%s", cycles(ranges[kind].cross_min), cycles(ranges[kind].cross_max));
      end
      if (ranges[kind].far > 0)
        $display("probe: %0d %s resets elsewhere in the block: %0.1f to %0.1f ns from the rx_clk edge", ranges[kind].far,
                 reset_names[kind], ranges[kind].far_min, ranges[kind].far_max);
      if (ranges[kind].unplaced > 0)
        $display("probe: %0d %s resets with no block end since the last rx reset", ranges[kind].unplaced,
                 reset_names[kind]);
    end

    // Kinds with the same range share one entry.
    result = "";
    foreach (texts[kind]) begin
      if (texts[kind] == "")
        continue;
      names = reset_names[kind];
      for (int other = kind + 1; other < 3; other++) begin
        if (texts[other] == texts[kind]) begin
          names        = {names, "/", reset_names[other]};
          texts[other] = "";
        end
      end
      result = {result, result == "" ? "" : ", ", names, " ", texts[kind]};
    end
    return result == "" ? "-" : result;
  endfunction

  final begin
    string agree;
    string window;
    string resets;

    flush_line();
    $display("probe: %0d design block starts, %0d placed by the bench's %s, %0d of them agree", starts, judged,
             phase_used, agreed);

    window = "-";
    if (windows == 0) begin
      $display("probe: no snapshot followed a block start");
    end else begin
      window = $sformatf("%0.1f..%0.1f", window_min, window_max);
      $display("probe: snapshot window over %0d block starts: %0.1f to %0.1f ns (%s to %s sym_clk cycles)", windows,
               window_min, window_max, cycles(window_min), cycles(window_max));
    end

    resets = stepped ? reset_ranges() : "-";

    if (judged == 0)
      agree = "unset";
    else if (agreed == judged)
      agree = "yes";
    else
      agree = $sformatf("no (%0d of %0d)", judged - agreed, judged);
    $display("PROBE ROW|%s|%0.3f|%s|%s|%s|%s|%s|%s", run_name, sym_ns, phase_used, phase_text(first_bench, bench_phases),
             phase_text(first_design, design_phases), agree, window, resets);
  end

endmodule

bind dragonera_ec_tb probe_monitor u_probe_monitor ();
