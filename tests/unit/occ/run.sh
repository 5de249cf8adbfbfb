#!/bin/bash
# Clock controller test on the kit's cell models, and the test seen to fail on two faulty controllers.
set -u
cd "$(dirname "$0")/../../.."

build=build/clk/occ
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

# Runs the testbench with ec_occ.sv taken from $1; leaves the log in $2.
simulate() {
  sed "s#^rtl/ec_occ.sv\$#$1#" tests/unit/occ/occ.f > "$build/files.f"
  iverilog -g2012 -o "$build/sim" -s occ_tb -f "$build/files.f" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    > "$2.build" 2>&1 && vvp -n "$build/sim" > "$2" 2>&1
}

# CONTROLLERS
simulate rtl/ec_occ.sv "$build/sim.log"
[ $? -eq 0 ] && grep -q "^OCC PASS" "$build/sim.log"
result $? "600 patterns: two pulses per trigger, full widths, every phase"

# FAULTY CONTROLLERS
sed 's/assign capture_window = .*/assign capture_window = (scan_en_delay[0] \& ~scan_en_func) | (scan_en_delay[1] \& ~scan_en_delay[0]);/' \
  rtl/ec_occ.sv > "$build/early_window.sv"
simulate "$build/early_window.sv" "$build/early_window.log"
grep -q "^sym: narrowest high .* low 0.074 ns" "$build/early_window.log" && grep -q "^OCC FAIL" "$build/early_window.log"
result $? "a window one cycle early is reported"

sed 's/assign scan_enable    = test_mode \& scan_en;/assign scan_enable    = test_mode;/' rtl/ec_occ.sv > "$build/free_scan.sv"
simulate "$build/free_scan.sv" "$build/free_scan.log"
grep -q "capture pulses for trigger" "$build/free_scan.log" && grep -q "^OCC FAIL" "$build/free_scan.log"
result $? "a scan_clk gate that ignores scan_en is reported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
