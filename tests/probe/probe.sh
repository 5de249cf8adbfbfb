#!/bin/sh
set -u
out=$1
bench=$2
jobs=$3
shift 3
simulate=${PROBE_SIMULATE:-tools/simulate.sh --threads 4}
grades="8.333 7.576"

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out/summary.txt"

# SOURCES
# The bench files keep their names from design.json and are taken from BENCH.
bench_files=$(python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("design.json"))["bench"]["files"]))') || exit 1
list="$out/files.f"
printf '%s\n' +define+FUNCTIONAL "$@" > "$list"
for file in $bench_files; do
  if [ ! -f "$bench/$file" ]; then
    echo "FAIL probe-phase: no $bench/$file"
    exit 1
  fi
  echo "$bench/$file" >> "$list"
done
echo tests/probe/probe_monitor.sv >> "$list"

# RUNS
# Each line: name, the bench variable that places its blocks, whether it steps resets, and its plusargs.
# The apb, collide and drift runs wait on block_phase, and the reset runs step their resets from rx_origin.
python3 - > "$out/runs.txt" <<'EOF' || exit 1
import json
uses = {"apb": "block_phase", "collide": "block_phase", "drift": "block_phase",
        "reset_sym": "rx_origin", "reset_rx": "rx_origin", "reset_pclk": "rx_origin", "scan": "rx_origin",
        "reset_all": "rx_origin"}
stepped = {"reset_sym", "reset_rx", "reset_pclk", "scan", "reset_all"}
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    words = dict(word[1:].split("=", 1) for word in plusargs.split() if word.startswith("+") and "=" in word)
    test = words.get("test")
    if test not in uses:
        continue
    name = test
    if "rx_ppm" in words:
        name += "%+dppm" % int(words["rx_ppm"])
    print(name, uses[test], "yes" if test in stepped else "no", plusargs)
EOF
if [ ! -s "$out/runs.txt" ]; then
  echo "FAIL probe-phase: design.json lists no run that uses the block phase"
  exit 1
fi

while read -r name phase stepped plusargs; do
  for grade in $grades; do
    flags="+probe_run=$name +probe_phase=$phase"
    [ "$stepped" = yes ] && flags="$flags +probe_stepped"
    echo "$name $grade $flags $plusargs"
  done
done < "$out/runs.txt" |
  OUT=$out SIMULATE=$simulate xargs -P "$jobs" -L 1 sh -c '
    name=$1; grade=$2; shift 2
    timeout 900 $SIMULATE --top dragonera_ec_tb --list "$OUT/files.f" "$@" +period_ns=$grade \
      > "$OUT/$name-$grade.log" 2>&1
    echo $? > "$OUT/$name-$grade.status"' sh

# REPORT
status=0
rows=$out/rows.txt
: > "$rows"
while read -r name phase stepped plusargs; do
  for grade in $grades; do
    log=$out/$name-$grade.log
    code=$(cat "$out/$name-$grade.status" 2> /dev/null || echo none)
    grep "^probe:" "$log" 2> /dev/null | sed "s/^probe: /$name $grade: /"
    if [ "$code" != 0 ]; then
      echo "FAIL probe-phase: $name at $grade ns ended with status $code (see $log)"
      status=1
    elif ! grep -q "^BENCH \(PASS\|FAIL\)" "$log"; then
      echo "FAIL probe-phase: $name at $grade ns gave no bench verdict (see $log)"
      status=1
    elif ! grep -q "^PROBE ROW|" "$log"; then
      echo "FAIL probe-phase: $name at $grade ns has no row from the monitor (see $log)"
      status=1
    else
      grep "^PROBE ROW|" "$log" | sed "s/^PROBE ROW|//; s/\$/|$(grep -m 1 '^BENCH \(PASS\|FAIL\)' "$log" | cut -d' ' -f2)/" >> "$rows"
    fi
  done
done < "$out/runs.txt"

{
  echo "run|grade|placed by|bench phase|design phase|agree|snapshot window (ns)|stepped resets from the crossing (sym_clk cycles)|bench"
  cat "$rows"
} | awk -F'|' '
  { for (field = 1; field <= NF; field++) { cell[NR, field] = $field; if (length($field) > width[field]) width[field] = length($field) } }
  NF > fields { fields = NF }
  END {
    for (row = 1; row <= NR; row++) {
      line = ""
      for (field = 1; field <= fields; field++)
        line = line sprintf("%-" width[field] "s", cell[row, field]) (field < fields ? "  " : "")
      sub(/ +$/, "", line)
      print line
    }
  }' > "$out/summary.txt"
cat >> "$out/summary.txt" <<EOF

Phases are those at the first block start that the bench's phase places, with the number of other values
taken later in the run (after an rx reset or an overrun) in parentheses. A block start agrees when the index
of the design block's first sample less the bench's phase is 0 mod 64.
EOF
cat "$out/summary.txt"

if [ $status -ne 0 ]; then
  echo "FAIL probe-phase ($bench)"
  exit 1
fi
echo "PASS probe-phase ($bench): $out/summary.txt"
