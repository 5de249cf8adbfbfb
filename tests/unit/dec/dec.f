rtl/ec_pkg.sv
rtl/ec_dec.sv
tests/unit/dec/ec_dec_tb.sv
