#!/bin/bash
# Top-level smoke runs at one to three partitions in the simulator, and the run seen to fail on a faulty unit.
set -u
cd "$(dirname "$0")/../../.."

build=${UNIT_BUILD:-build/system/top}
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

# Runs the smoke test at $1 partitions with the file list $2; leaves the log in $3.
simulate() {
  tools/simulate.sh --list "$2" --top top_tb --param "P=$1" > "$3" 2>&1
  local status=$?
  [ $status -eq 0 ] && tail -n 1 "$3" | grep -q "^BENCH PASS"
}

# SMOKE RUNS
for partitions in 1 2 3; do
  simulate "$partitions" tests/unit/top/top.f "$build/p$partitions.log"
  result $? "NUM_PARTITIONS $partitions"
  grep -E "^(block 3 busy|subtract start|FIGURE)" "$build/p$partitions.log"
done

# FAULTY UNIT
# The rx side reads one sample too late, so the latency at the ports is L + 1.
copy="$build/ec_ups_rx_faulty.sv"
sed "s/assign read_sample = sample_count - 10'(LATENCY);/assign read_sample = sample_count - 10'(LATENCY + 1);/" \
  rtl/ec_ups_rx.sv > "$copy"
sed "s#^rtl/ec_ups_rx.sv\$#$copy#" tests/unit/top/top.f > "$build/faulty.f"
! cmp -s rtl/ec_ups_rx.sv "$copy" && ! simulate 2 "$build/faulty.f" "$build/late.log"
result $? "a latency of L + 1 is reported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
