#!/bin/bash
# Decimator unit test: model self-check, testbench against the model's
# samples, the testbench seen to fail on a spoiled sample, and a hold
# assertion seen to fire.
set -u
cd "$(dirname "$0")/../../.."

build=${1:-build/numerics/dec}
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

# MODEL
python3 model/ec_dec.py > "$build/model.log" 2>&1
result $? "register model equals the convolution"

# TESTBENCH
rm -f "$build/stimulus.hex" "$build/expected.hex"
python3 tests/unit/dec/dec_vectors.py "$build" > "$build/vectors.log" 2>&1
result $? "vectors"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module ec_dec_tb -Mdir "$build/obj" -o ec_dec_tb -f tests/unit/dec/dec.f > "$build/build.log" 2>&1
result $? "testbench build"
"$build/obj/ec_dec_tb" +vectors="$build" > "$build/sim.log" 2>&1
[ $? -eq 0 ] && grep -q "^DEC PASS" "$build/sim.log"
result $? "350 samples and their timing against the model"

# SPOILED SAMPLE
mkdir -p "$build/bad"
cp "$build/stimulus.hex" "$build/bad/"
python3 - "$build/expected.hex" "$build/bad/expected.hex" <<'SPOIL'
import sys
lines = open(sys.argv[1]).read().split()
lines[199] = "%04x" % (int(lines[199], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
SPOIL
"$build/obj/ec_dec_tb" +vectors="$build/bad" > "$build/bad.log" 2>&1
[ "$(grep -c "^FAIL" "$build/bad.log")" -eq 1 ] && grep -q "^FAIL sample 199 " "$build/bad.log" && \
  grep -q "^DEC FAIL" "$build/bad.log"
result $? "a spoiled sample is reported"

# GATE HELD OPEN
# The comb delays loading every cycle must trip their hold assertion.
mkdir -p "$build/open"
sed "s/^    \.enable      (low_step),/    .enable      (1'b1),/" rtl/ec_dec.sv > "$build/open/ec_dec.sv"
sed "s#^rtl/ec_dec.sv#$build/open/ec_dec.sv#" tests/unit/dec/dec.f > "$build/open/dec.f"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module ec_dec_tb -Mdir "$build/open/obj" -o ec_dec_tb -f "$build/open/dec.f" > "$build/open/build.log" 2>&1
"$build/open/obj/ec_dec_tb" +vectors="$build" > "$build/open.log" 2>&1
grep -q "delay_low_hold" "$build/open.log"
result $? "comb delay hold flagged on a gate held open"

# OTHER READERS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -lib $cells; read_slang --ignore-assertions rtl/ec_pkg.sv rtl/ec_dec.sv rtl/ec_clock_gate.sv;
  hierarchy -top ec_dec; proc; check -assert" > "$build/yosys.log" 2>&1
result $? "synthesis front end reads the RTL"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
