#!/bin/bash
# Sequencer and upstream path unit tests in the simulator, and the tests seen to fail on faulty units.
set -u
cd "$(dirname "$0")/../../.."

build=${UNIT_BUILD:-build/system/seq}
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

# Runs test $1 with the file list $2; leaves the log in $3 and succeeds on BENCH PASS.
simulate() {
  tools/simulate.sh --list "$2" --top ec_seq_tb "+test=$1" > "$3" 2>&1
  local status=$?
  [ $status -eq 0 ] && tail -n 1 "$3" | grep -q "^BENCH PASS"
}

# Writes a file list with rtl/$1 replaced by a copy in which sed expression $2 changed something.
faulty() {
  local copy="$build/$(basename "$1" .sv)_faulty.sv"
  sed "$2" "rtl/$1" > "$copy"
  if cmp -s "rtl/$1" "$copy"; then
    echo "the fault in $1 matched nothing" >&2
    return 1
  fi
  sed "s#^rtl/$1\$#$copy#" tests/unit/seq/seq.f > "$build/faulty.f"
}

# TESTS
for test in smoke slip rx_reset sym_reset clear glitch; do
  simulate "$test" tests/unit/seq/seq.f "$build/$test.log"
  result $? "$test"
done

# FAULTY UNITS
# Each must make the named test fail.
faulty ec_ups_rx.sv 's/assign usable = ready \&\& (queue_word\[15:14\] == read_tag);/assign usable = ready;/' \
  && ! simulate glitch "$build/faulty.f" "$build/no_tag.log"
result $? "a stale word presented without its tag check is reported"

faulty ec_seq.sv "s/discard         <= (since_restart < 2'(P));/discard         <= (since_restart < 2'd1);/" \
  && ! simulate smoke "$build/faulty.f" "$build/short_discard.log"
result $? "a gradient applied too early after a start is reported"

faulty ec_seq_load.sv "s/applied - 8'd65 + /applied - 8'd64 + /" \
  && ! simulate smoke "$build/faulty.f" "$build/load_offset.log"
result $? "a load one sample late is reported"

faulty ec_seq_start.sv 's/restart <= !jumping;/restart <= 1'"'"'b0;/' \
  && ! simulate glitch "$build/faulty.f" "$build/no_restart.log"
result $? "a pointer jump that is not reported is caught"

faulty ec_seq.sv "s/^    .enable      (block_running),\$/    .enable      (1'b1),/" \
  && ! simulate smoke "$build/faulty.f" "$build/busy_count_open.log" \
  && grep -q "ec_seq_faulty.sv:.*assertion failed" "$build/busy_count_open.log"
result $? "a busy count that runs on between blocks is reported"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
