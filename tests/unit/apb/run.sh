#!/bin/bash
# APB unit test on the kit's cell models, and the test seen to fail on a faulty unit.
set -u
cd "$(dirname "$0")/../../.."

build=${APB_BUILD:-build/clk/apb}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Runs the testbench with ec_apb.sv taken from $1 and ec_sync_event.sv from $3 if given; leaves the log in $2.
# This simulator cannot run concurrent assertions and skips them; the top-level bench runs them.
simulate() {
  sed -e "s#^rtl/ec_apb.sv\$#$1#" -e "s#^rtl/ec_sync_event.sv\$#${3:-rtl/ec_sync_event.sv}#" tests/unit/apb/apb.f \
    > "$build/files.f"
  iverilog -g2012 -gsupported-assertions -o "$build/sim" -s apb_tb -f "$build/files.f" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$2.build" 2>&1 && vvp -n "$build/sim" > "$2" 2>&1
}

# Makes a faulty copy of $1 in $3 with the sed expression $2, and fails if the expression changes nothing.
fault() {
  sed "$2" "$1" > "$3"
  ! cmp -s "$1" "$3"
}

# REGISTERS
simulate rtl/ec_apb.sv "$build/sim.log"
[ $? -eq 0 ] && grep -q "^APB PASS" "$build/sim.log"
result $? "registers, snapshot, readback, events and resets"

# FAULTY UNITS
fault rtl/ec_apb.sv 's/event_count\[index\] <= {15.d0, event_pclk\[index\]};/event_count[index] <= event_count[index];/' \
  "$build/no_count_clear.sv" && simulate "$build/no_count_clear.sv" "$build/no_count_clear.log"
grep -q "^read 01c: 00000003" "$build/no_count_clear.log" && grep -q "^APB FAIL" "$build/no_count_clear.log"
result $? "a counter that W1C does not clear is reported"

fault rtl/ec_apb.sv 's/^    if (!sym_running_pclk) begin$/    if (!sym_running_pclk || !apb_level) begin/' \
  "$build/lost_readback.sv" && simulate "$build/lost_readback.sv" "$build/lost_readback.log"
grep -q "^read 034: 00000000" "$build/lost_readback.log" && grep -q "^APB FAIL" "$build/lost_readback.log"
result $? "a readback lost over an APB reset is reported"

fault rtl/ec_apb.sv 's/irq_enable <= apb_pwdata\[3:0\];/irq_enable <= apb_pwdata[7:4];/' "$build/irq_wrong_bits.sv" \
  && simulate "$build/irq_wrong_bits.sv" "$build/irq_wrong_bits.log"
grep -q "^read 03c: 0000000f" "$build/irq_wrong_bits.log" && grep -q "^APB FAIL" "$build/irq_wrong_bits.log"
result $? "IRQ_EN loaded from the wrong bits is reported"

fault rtl/ec_apb.sv 's/{30.d0, rb_busy, coef_done & ~rb_taken}/{30'"'"'d0, rb_busy, coef_done}/' "$build/early_done.sv" \
  && simulate "$build/early_done.sv" "$build/early_done.log"
grep -q "^read 030: 00000003 PSLVERR 0 right after a write" "$build/early_done.log" && grep -q "^APB FAIL" "$build/early_done.log"
result $? "a stale DONE in the cycle after a COEF_SEL write is reported"

fault rtl/ec_apb.sv 's/if (snap_checked \&\& apb_level) begin/if (snap_checked) begin/' "$build/torn_snapshot.sv" \
  && simulate "$build/torn_snapshot.sv" "$build/torn_snapshot.log"
grep -q "^snapshot after an APB reset on its edge" "$build/torn_snapshot.log" && grep -q "^APB FAIL" "$build/torn_snapshot.log"
result $? "a snapshot staged across an APB reset is reported"

fault rtl/ec_apb.sv 's/if (!sym_running_pclk \&\& (clear_busy || clear_take)) begin/if (1'"'"'b0) begin/' \
  "$build/dropped_clear.sv" && simulate "$build/dropped_clear.sv" "$build/dropped_clear.log"
grep -q "^clear carried by the first snapshot after a sym reset" "$build/dropped_clear.log" \
  && grep -q "^APB FAIL" "$build/dropped_clear.log"
result $? "a clear dropped by a sym reset is reported"

fault rtl/ec_apb.sv 's/assign sym_event_enable = sym_level & sym_running_pclk;/assign sym_event_enable = 1'"'"'b1;/' \
  "$build/reset_event.sv" && simulate "$build/reset_event.sv" "$build/reset_event.log"
grep -q "^read 01c: 00000002" "$build/reset_event.log" && grep -q "^APB FAIL" "$build/reset_event.log"
result $? "an event made by a sym reset is reported"

fault rtl/ec_sync_event.sv 's/toggle_seen <= toggle_dst & dst_enable;/toggle_seen <= toggle_dst;/' "$build/late_event.sv" \
  && simulate rtl/ec_apb.sv "$build/late_event.log" "$build/late_event.sv"
grep -q "^read 020: 00000000" "$build/late_event.log" && grep -q "^APB FAIL" "$build/late_event.log"
result $? "an event lost as its source leaves reset is reported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
