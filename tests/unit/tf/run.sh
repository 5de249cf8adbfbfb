#!/bin/bash
# Transform engine unit test: model self-checks, bank map check, testbench
# against the model's vectors, and the conflict and hold assertions seen to fire.
set -u
cd "$(dirname "$0")/../../.."

build=${1:-build/tf}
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

compile() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module ec_tf_tb -Mdir "$1" -o ec_tf_tb "${@:2}" > "$1.log" 2>&1
}

# MODELS
python3 model/ec_transform.py > "$build/model.log" 2>&1
result $? "transform model against numpy"
python3 model/ec_bank_map.py > "$build/bank_map.log" 2>&1
result $? "bank map and schedule"
python3 model/ec_bank_map.py --map pairs > "$build/bank_map_pairs.log" 2>&1
[ $? -ne 0 ] && grep -q "FAIL T1" "$build/bank_map_pairs.log"
result $? "bank map check fails on the parity map"

# TESTBENCH
python3 tests/unit/tf/tf_vectors.py "$build/vectors" > /dev/null
compile "$build/obj" -f tests/unit/tf/tf.f
result $? "testbench build"
"$build/obj/ec_tf_tb" +vectors="$build/vectors" > "$build/sim.log" 2>&1
[ $? -eq 0 ] && grep -q "^24 passed, 0 failed" "$build/sim.log"
result $? "24 transforms against the model, cycle counts"
"$build/obj/ec_tf_tb" +vectors="$build/vectors" +test=tight > "$build/tight.log" 2>&1
[ $? -eq 0 ] && grep -q "^24 passed, 0 failed" "$build/tight.log"
result $? "24 transforms with starts, reads and T4 to T5 in the first free cycle"

# ASSERTIONS SEEN TO FIRE
"$build/obj/ec_tf_tb" +vectors="$build/vectors" +test=client_conflict > "$build/conflict.log" 2>&1
grep -q "client_read_conflict" "$build/conflict.log"
result $? "client read conflict flagged"

# The parity map in place of the linear one must trip the transform's own
# read conflict assertion.
mkdir -p "$build/bad"
sed -e 's/^  assign bank\[0\] = .*/  assign bank[0] = word[4] ^ word[2] ^ word[0] ^ twist[0];/' \
    -e 's/^  assign bank\[1\] = .*/  assign bank[1] = word[5] ^ word[3] ^ word[1] ^ twist[1];/' \
    rtl/ec_tf_bank_map.sv > "$build/bad/ec_tf_bank_map.sv"
sed -e "s#^rtl/ec_tf_bank_map.sv#$build/bad/ec_tf_bank_map.sv#" tests/unit/tf/tf.f > "$build/bad/tf.f"
compile "$build/bad/obj" -f "$build/bad/tf.f"
"$build/bad/obj/ec_tf_tb" +vectors="$build/vectors" > "$build/bad.log" 2>&1
grep -q "transform_read_conflict" "$build/bad.log"
result $? "transform read conflict flagged on the parity map"

# An operand gate held open must trip its hold assertion, because the client
# reads change the bank outputs between transforms.
mkdir -p "$build/open"
sed -e "s/^    \.enable      (valid\[0\]),/    .enable      (1'b1),/" rtl/ec_tf_butterfly.sv > "$build/open/ec_tf_butterfly.sv"
sed -e "s#^rtl/ec_tf_butterfly.sv#$build/open/ec_tf_butterfly.sv#" tests/unit/tf/tf.f > "$build/open/tf.f"
compile "$build/open/obj" -f "$build/open/tf.f"
"$build/open/obj/ec_tf_tb" +vectors="$build/vectors" > "$build/open.log" 2>&1
grep -q "operands_hold" "$build/open.log"
result $? "operand hold flagged on a gate held open"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
