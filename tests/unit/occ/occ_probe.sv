`timescale 1ns/1ps
// Watches one controller output: pulse widths, capture pulses per trigger and trigger phase coverage.
module occ_probe #(
  parameter string NAME           = "occ",
  parameter real   FUNC_PERIOD    = 10.0,
  parameter real   SCAN_PERIOD    = 40.0,
  parameter int    CAPTURE_PULSES = 2,
  parameter int    PHASE_BINS     = 8
) (
  input logic tree_clk,
  input logic func_clk,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic checking  // widths and counts are judged only while this is high
);

  real last_rise;
  real last_fall;
  real last_func_rise;
  real last_scan_rise;
  real min_high;
  real min_low;
  real capture_rises [$];
  int  shift_pulses;
  int  shift_expected;
  int  errors;
  int  triggers;
  bit  armed;
  bit  phase_seen [PHASE_BINS][PHASE_BINS];

  initial begin
    last_rise      = 0.0;
    last_fall      = 0.0;
    last_func_rise = 0.0;
    last_scan_rise = 0.0;
    min_high       = 1.0e9;
    min_low        = 1.0e9;
    shift_pulses   = 0;
    shift_expected = 0;
    errors         = 0;
    triggers       = 0;
    armed          = 1'b0;
  end

  // WIDTHS
  always @(posedge tree_clk) begin
    if (checking && $realtime - last_fall < min_low) begin
      min_low = $realtime - last_fall;
    end
    last_rise = $realtime;
    if (checking && test_mode && !scan_en) begin
      capture_rises.push_back($realtime);
    end
    if (checking && test_mode && scan_en) begin
      shift_pulses++;
    end
  end

  always @(negedge tree_clk) begin
    if (checking && $realtime - last_rise < min_high) begin
      min_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  always @(posedge func_clk) begin
    last_func_rise = $realtime;
  end

  always @(posedge scan_clk) begin
    last_scan_rise = $realtime;
    if (checking && test_mode && scan_en) begin
      shift_expected++;
    end
  end

  // TRIGGER PHASE AND SHIFT COUNT
  always @(negedge scan_en) begin
    if (checking && test_mode) begin
      int func_bin;
      int scan_bin;
      func_bin = int'($floor(($realtime - last_func_rise) / FUNC_PERIOD * PHASE_BINS)) % PHASE_BINS;
      scan_bin = int'($floor(($realtime - last_scan_rise) / SCAN_PERIOD * PHASE_BINS)) % PHASE_BINS;
      phase_seen[func_bin][scan_bin] = 1'b1;
      if (shift_pulses != shift_expected) begin
        $display("%s: %0d shift pulses where %0d scan_clk pulses were given, at %0.3f ns", NAME, shift_pulses,
                 shift_expected, $realtime);
        errors++;
      end
      capture_rises.delete();
      armed = 1'b1;
    end
    shift_pulses   = 0;
    shift_expected = 0;
  end

  // CAPTURE PULSES
  always @(posedge scan_en) begin
    if (checking && test_mode && armed) begin
      triggers++;
      if (capture_rises.size() != CAPTURE_PULSES) begin
        $display("%s: %0d capture pulses for trigger %0d at %0.3f ns", NAME, capture_rises.size(), triggers,
                 $realtime);
        errors++;
      end else if (CAPTURE_PULSES == 2) begin
        if (capture_rises[1] - capture_rises[0] > FUNC_PERIOD + 0.002 ||
            capture_rises[1] - capture_rises[0] < FUNC_PERIOD - 0.002) begin
          $display("%s: capture pulses %0.3f ns apart at %0.3f ns", NAME, capture_rises[1] - capture_rises[0],
                   $realtime);
          errors++;
        end
      end
    end
  end

  // SUMMARY
  task automatic report(output int failures);
    int missing;
    missing = 0;
    if (CAPTURE_PULSES == 2) begin
      for (int func_bin = 0; func_bin < PHASE_BINS; func_bin++) begin
        for (int scan_bin = 0; scan_bin < PHASE_BINS; scan_bin++) begin
          if (!phase_seen[func_bin][scan_bin]) begin
            missing++;
          end
        end
      end
    end
    if (min_high < FUNC_PERIOD / 2.0 - 0.002 || min_low < FUNC_PERIOD / 2.0 - 0.002) begin
      $display("%s: narrowest high %0.3f ns, low %0.3f ns, under half of %0.3f ns", NAME, min_high, min_low,
               FUNC_PERIOD);
      errors++;
    end
    if (missing != 0) begin
      $display("%s: %0d of %0d trigger phase bins not reached", NAME, missing, PHASE_BINS * PHASE_BINS);
      errors++;
    end
    $display("%s: %0d triggers, narrowest high %0.3f ns, low %0.3f ns, %0d errors", NAME, triggers, min_high,
             min_low, errors);
    failures = errors;
  endtask

endmodule
