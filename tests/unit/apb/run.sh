#!/bin/bash
# APB unit test on the kit's cell models, and the test seen to fail on a faulty unit.
set -u
cd "$(dirname "$0")/../../.."

build=build/clk/apb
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

# Runs the testbench with ec_apb.sv taken from $1; leaves the log in $2.
simulate() {
  sed "s#^rtl/ec_apb.sv\$#$1#" tests/unit/apb/apb.f > "$build/files.f"
  iverilog -g2012 -o "$build/sim" -s apb_tb -f "$build/files.f" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$2.build" 2>&1 && vvp -n "$build/sim" > "$2" 2>&1
}

# REGISTERS
simulate rtl/ec_apb.sv "$build/sim.log"
[ $? -eq 0 ] && grep -q "^APB PASS" "$build/sim.log"
result $? "registers, snapshot, readback, events and resets"

# FAULTY UNITS
sed 's/event_count\[index\] <= {15.d0, event_pclk\[index\]};/event_count[index] <= event_count[index];/' \
  rtl/ec_apb.sv > "$build/no_count_clear.sv"
simulate "$build/no_count_clear.sv" "$build/no_count_clear.log"
grep -q "^read 01c: 00000003" "$build/no_count_clear.log" && grep -q "^APB FAIL" "$build/no_count_clear.log"
result $? "a counter that W1C does not clear is reported"

sed '/rb_data is held by the sym side/,/^  end/ s/sym_rst_pclk_n/pclk_rst_n/g' rtl/ec_apb.sv > "$build/lost_readback.sv"
simulate "$build/lost_readback.sv" "$build/lost_readback.log"
grep -q "^read 034: 00000000" "$build/lost_readback.log" && grep -q "^APB FAIL" "$build/lost_readback.log"
result $? "a readback lost over an APB reset is reported"

sed 's/irq_enable <= apb_pwdata\[3:0\];/irq_enable <= apb_pwdata[7:4];/' rtl/ec_apb.sv > "$build/irq_wrong_bits.sv"
simulate "$build/irq_wrong_bits.sv" "$build/irq_wrong_bits.log"
grep -q "^read 03c: 0000000f" "$build/irq_wrong_bits.log" && grep -q "^APB FAIL" "$build/irq_wrong_bits.log"
result $? "IRQ_EN loaded from the wrong bits is reported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
