+define+FUNCTIONAL
-nospecify
rtl/ec_pkg.sv
tests/unit/top/top_tb.sv
rtl/dragonera_ec.sv
rtl/ec_dec.sv
rtl/ec_seq.sv
rtl/ec_seq_start.sv
rtl/ec_seq_load.sv
rtl/ec_seq_init.sv
rtl/ec_ups.sv
rtl/ec_ups_rx.sv
rtl/ec_tf.sv
rtl/ec_tf_bank_map.sv
rtl/ec_tf_schedule.sv
rtl/ec_tf_twiddle.sv
rtl/ec_tf_butterfly.sv
rtl/ec_bin.sv
rtl/ec_bin_datapath.sv
rtl/ec_bin_dot.sv
rtl/ec_bin_mul.sv
rtl/ec_bin_recip.sv
rtl/ec_apb.sv
rtl/ec_sync_event.sv
rtl/ec_occ.sv
rtl/ec_pclk_tm.sv
rtl/ec_clock_gate.sv
rtl/ec_clock_or.sv
rtl/ec_reset_sync.sv
rtl/ec_sync.sv
rtl/ec_sram_2p_256x32.sv
rtl/ec_sram_1p_512x64.sv
rtl/ec_sram_1p_256x32.sv
rtl/ec_sram_2p_256x16.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
