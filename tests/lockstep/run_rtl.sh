#!/bin/sh
set -u
[ $# -ge 3 ] || { echo "usage: run_rtl.sh FOLDER RELEASE_1.1_LIST SOURCE..."; exit 1; }
folder=$1
reference=$2
shift 2
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
periods=${LOCKSTEP_PERIODS:-8.333}
mkdir -p "$folder"

[ -s "$reference" ] || { echo "FAIL lockstep: no file list of release 1.1 in $reference"; exit 1; }
command -v verilator > /dev/null || { echo "FAIL lockstep: verilator is not installed"; exit 1; }

# BUILD
rm -rf "$folder/obj"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -DFUNCTIONAL \
  --top-module lockstep_tb --Mdir "$folder/obj" -o lockstep \
  "$@" $(cat "$reference") tests/lockstep/lockstep_tb.sv > "$folder/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$folder/obj/lockstep" ]; then
  grep -m 10 "%Error" "$folder/build.log"
  echo "FAIL lockstep: the bench did not build (see $folder/build.log)"
  exit 1
fi

# SEEDS
status=0
for period in $periods; do
  for seed in $seeds; do
    log="$folder/seed_${seed}_$period.log"
    timeout 300 "$folder/obj/lockstep" +seed="$seed" +period_ns="$period" +verilator+rand+reset+2 \
      +verilator+seed+"$seed" > "$log" 2>&1
    result=$?
    if [ $result -eq 0 ] && grep -q "^LOCKSTEP PASS" "$log" && \
       grep -q "^lockstep seed $seed, sym_clk $(printf %.3f "$period") ns," "$log"; then
      echo "PASS lockstep seed $seed at $period ns: $(grep -m 1 '^compared' "$log" | cut -d' ' -f2) comparisons," \
        "$(grep -m 1 '^lockstep seed' "$log" | cut -d, -f3 | sed 's/^ //')"
    else
      grep -m 10 "^MISMATCH" "$log"
      grep -m 1 "^LOCKSTEP FAIL" "$log"
      [ $result -eq 124 ] && echo "seed $seed at $period ns timed out"
      echo "FAIL lockstep seed $seed at $period ns (see $log)"
      status=1
    fi
  done
done
exit $status
