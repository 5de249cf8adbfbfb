+define+FUNCTIONAL
tests/unit/tf/ec_tf_tb.sv
rtl/ec_tf.sv
rtl/ec_tf_schedule.sv
rtl/ec_tf_bank_map.sv
rtl/ec_tf_butterfly.sv
rtl/ec_tf_twiddle.sv
rtl/ec_clock_gate.sv
rtl/ec_sram_2p_256x32.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
