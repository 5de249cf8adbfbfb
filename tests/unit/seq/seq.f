+define+FUNCTIONAL
-nospecify
rtl/ec_pkg.sv
tests/unit/seq/ec_seq_tb.sv
rtl/ec_seq.sv
rtl/ec_seq_start.sv
rtl/ec_seq_load.sv
rtl/ec_seq_init.sv
rtl/ec_ups.sv
rtl/ec_ups_rx.sv
rtl/ec_sync.sv
rtl/ec_clock_gate.sv
rtl/ec_sram_2p_256x16.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
