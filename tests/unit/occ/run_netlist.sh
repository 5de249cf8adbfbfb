#!/bin/bash
# Controller test on a netlist of the whole block: shift, capture and shift again at each switch.
# Usage: run_netlist.sh [NETLIST], by default the synthesized netlist of the flow. OCC_SYM_PERIOD and
# OCC_RX_PERIOD give the functional periods in ns (the standard grade's by default), OCC_BUILD the folder.
set -u
cd "$(dirname "$0")/../../.."

netlist=${1:-build/flow/synth/dragonera_ec.v}
build=${OCC_BUILD:-build/clk/occ_netlist}
sym_period=${OCC_SYM_PERIOD:-8.334}
rx_period=${OCC_RX_PERIOD:-10.416}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

if [ ! -f "$netlist" ]; then
  echo "FAIL no netlist at $netlist"
  exit 1
fi

iverilog -g2012 -o "$build/sim" -s occ_tb -P occ_tb.SYM_PERIOD="$sym_period" -P occ_tb.RX_PERIOD="$rx_period" "$netlist" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  tests/unit/occ/occ_dut_netlist.sv tests/unit/occ/occ_probe.sv tests/unit/occ/occ_tb.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1 && \
  vvp -n "$build/sim" > "$build/sim.log" 2>&1
status=$?
grep "^sym:\|^rx:\|^pclk:" "$build/sim.log"
if [ $status -eq 0 ] && grep -q "^OCC PASS" "$build/sim.log"; then
  echo "PASS $netlist at sym_clk $sym_period ns, rx_clk $rx_period ns: two pulses per trigger, full widths, every phase"
  exit 0
fi
echo "FAIL $netlist at sym_clk $sym_period ns, rx_clk $rx_period ns (see $build)"
exit 1
