rtl/ec_sync.sv
rtl/ec_clock_gate.sv
rtl/ec_clock_or.sv
rtl/ec_occ.sv
rtl/ec_pclk_tm.sv
tests/unit/occ/occ_dut_rtl.sv
tests/unit/occ/occ_probe.sv
tests/unit/occ/occ_tb.sv
