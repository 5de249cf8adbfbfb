rtl/ec_pkg.sv
rtl/ec_dec.sv
rtl/ec_clock_gate.sv
tests/unit/dec/ec_dec_tb.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
