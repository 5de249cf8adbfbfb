rtl/ec_pkg.sv
rtl/ec_sync.sv
rtl/ec_sync_event.sv
rtl/ec_reset_sync.sv
rtl/ec_apb.sv
tests/unit/apb/apb_tb.sv
