#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/bin/unit}
seeds=${1:-4}     # cases for each of P = 1, 2, 3
passes=${2:-6}    # passes in a case
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
failed=0

mkdir -p "$out"
sources="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $cells/sg13g2_udp.v
  $cells/sg13g2_stdcell.v
  $root/rtl/ec_pkg.sv
  $root/rtl/ec_sram_1p_512x64.sv
  $root/rtl/ec_sram_1p_256x32.sv
  $root/rtl/ec_clock_gate.sv
  $root/rtl/ec_bin_mul.sv
  $root/rtl/ec_bin_dot.sv
  $root/rtl/ec_bin_recip.sv
  $root/rtl/ec_bin_datapath.sv
  $root/rtl/ec_bin.sv
  $root/tests/unit/bin/ec_bin_tb.sv"

for partitions in 1 2 3; do
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module ec_bin_tb -GNUM_PARTITIONS=$partitions \
    --Mdir "$out/obj_p$partitions" -o ec_bin_tb $sources > "$out/build_p$partitions.log" 2>&1 \
    || { echo "build for P = $partitions failed, see $out/build_p$partitions.log"; exit 1; }
  seed=1
  while [ $seed -le "$seeds" ]; do
    case_dir=$out/p${partitions}_s$seed
    python3 "$root/tests/unit/bin/make_cases.py" --partitions $partitions --seed $seed \
      --passes "$passes" --out "$case_dir"
    "$out/obj_p$partitions/ec_bin_tb" +case="$case_dir" +passes="$passes" > "$case_dir/run.log" 2>&1 || true
    result=$(grep -E "BIN TEST (PASS|FAIL)" "$case_dir/run.log" | tail -1)
    echo "P = $partitions seed $seed: ${result:-no result}"
    case "$result" in
      *PASS*) ;;
      *) failed=$((failed + 1)) ;;
    esac
    seed=$((seed + 1))
  done
done

# RECIPROCAL OVER EVERY DENOMINATOR
recip_sources="$cells/sg13g2_udp.v
  $cells/sg13g2_stdcell.v
  $root/rtl/ec_pkg.sv
  $root/rtl/ec_clock_gate.sv
  $root/rtl/ec_bin_mul.sv
  $root/rtl/ec_bin_recip.sv
  $root/tests/unit/bin/ec_bin_recip_tb.sv"
expected=$out/reciprocal/expected.hex

python3 "$root/tests/unit/bin/make_reciprocal.py" --out "$expected"
# shellcheck disable=SC2086
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module ec_bin_recip_tb --Mdir "$out/obj_recip" -o ec_bin_recip_tb $recip_sources \
  > "$out/build_recip.log" 2>&1 \
  || { echo "build of the reciprocal sweep failed, see $out/build_recip.log"; exit 1; }
"$out/obj_recip/ec_bin_recip_tb" +expected="$expected" > "$out/reciprocal/run.log" 2>&1 || true
result=$(grep -E "RECIPROCAL TEST (PASS|FAIL)" "$out/reciprocal/run.log" | tail -1)
echo "reciprocal sweep: ${result:-no result}; $(grep "largest y1" "$out/reciprocal/run.log")"
case "$result" in
  *PASS*) ;;
  *) failed=$((failed + 1)) ;;
esac

# FAULTY RECIPROCAL
# The saturation bound is lowered to 65531, just under the largest y1 that any denominator gives (65532),
# so that the clamp fires and the sweep must report it. The bound itself is never reached.
faulty=$out/ec_bin_recip_faulty.sv
sed "s/(rounded > 19'd65535)/(rounded > 19'd65531)/" "$root/rtl/ec_bin_recip.sv" > "$faulty"
if cmp -s "$root/rtl/ec_bin_recip.sv" "$faulty"; then
  echo "the fault in ec_bin_recip.sv matched nothing"
  failed=$((failed + 1))
else
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module ec_bin_recip_tb --Mdir "$out/obj_recip_faulty" -o ec_bin_recip_tb \
    $(echo $recip_sources | sed "s#$root/rtl/ec_bin_recip.sv#$faulty#") > "$out/build_recip_faulty.log" 2>&1 \
    || { echo "build of the faulty reciprocal failed, see $out/build_recip_faulty.log"; exit 1; }
  "$out/obj_recip_faulty/ec_bin_recip_tb" +expected="$expected" > "$out/reciprocal/faulty.log" 2>&1 || true
  if grep -q "^ERROR: denominator" "$out/reciprocal/faulty.log" \
      && ! grep -q "RECIPROCAL TEST PASS" "$out/reciprocal/faulty.log"; then
    echo "faulty saturation bound: reported"
  else
    echo "faulty saturation bound: not reported, see $out/reciprocal/faulty.log"
    failed=$((failed + 1))
  fi
fi

# FAULTY UNIT
# The gradient swap registers keep turning over between passes, which their hold assertion must report.
faulty=$out/ec_bin_datapath_faulty.sv
sed "s/^  always_ff @(posedge stage_clk\[12\]) begin\$/  always_ff @(posedge clk) begin/" "$root/rtl/ec_bin_datapath.sv" > "$faulty"
if cmp -s "$root/rtl/ec_bin_datapath.sv" "$faulty"; then
  echo "the fault in ec_bin_datapath.sv matched nothing"
  failed=$((failed + 1))
else
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module ec_bin_tb -GNUM_PARTITIONS=2 --Mdir "$out/obj_faulty" -o ec_bin_tb \
    $(echo $sources | sed "s#$root/rtl/ec_bin_datapath.sv#$faulty#") > "$out/build_faulty.log" 2>&1 \
    || { echo "build of the faulty unit failed, see $out/build_faulty.log"; exit 1; }
  "$out/obj_faulty/ec_bin_tb" +case="$out/p2_s1" +passes=2 > "$out/faulty.log" 2>&1 || true
  if grep -q "swap_hold" "$out/faulty.log" && ! grep -q "BIN TEST PASS" "$out/faulty.log"; then
    echo "faulty swap enable: reported"
  else
    echo "faulty swap enable: not reported, see $out/faulty.log"
    failed=$((failed + 1))
  fi
fi

if [ $failed -ne 0 ]; then
  echo "$failed case(s) failed"
  exit 1
fi
echo "all cases passed"
