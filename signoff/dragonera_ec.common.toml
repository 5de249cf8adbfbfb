# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN PORTS
# The specification gives the chains no budget. These are the tester's timing in shift, from the
# test-control note, against the mean scan_clk arrival at the chains' registers.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [13.0, 23.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [3.0, 7.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, so the synthesized netlist has none"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every register access completes in its first access cycle, so PREADY is tied high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, and the block gives no access a protection level"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sym_rst_n", "rx_rst_n", "pclk_rst_n"]
modes = ["func"]
reason = "in functional mode each reset port reaches only the two flops of its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.rb_req_pclk", "u_apb.snap_ack_pclk", "u_apb.u_busy_event.toggle", "u_apb.u_clear_done_event.toggle",
        "u_apb.u_overrun_event.toggle", "u_apb.u_restart_event.toggle", "u_apb.u_slip_event.toggle",
        "u_apb.u_underrun_event.toggle", "u_bin.rb_ack", "u_seq.init_done", "u_seq.snap_req",
        "u_ups_rx.adc_wptr_gray"]
reason = "handshake levels, event toggles and the Gray-coded ADC queue pointer, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_step", "u_apb.cfg_leak", "u_apb.cfg_freeze", "u_apb.cfg_enable", "u_apb.cfg_delta",
        "u_apb.cfg_clear"]
to = ["u_seq.snap_step_q", "u_seq.snap_leak_q", "u_seq.snap_freeze_q", "u_seq.snap_enable_q",
      "u_seq.snap_delta_q", "u_seq.snap_clear_q"]
reason = "the configuration snapshot is held stable while the four-phase snapshot handshake is open, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.rb_bin", "u_apb.rb_partition"]
to = ["u_bin.coef_address"]
reason = "the readback address is held stable while the synchronized readback request is high"

[[crossing]]
scheme = "qualified"
from = ["u_bin.rb_data"]
to = ["u_apb.coef_im", "u_apb.coef_re"]
reason = "the readback data are held while the acknowledge, synchronized into pclk, is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.busy_hold"]
to = ["u_apb.busy_max"]
reason = "busy_hold is loaded on busy_valid and then held for a whole block of 1,280 sym_clk cycles, and BUSY_MAX takes it only on the busy_valid event that u_busy_event synchronizes into pclk"

# RESETS INTO OTHER DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_sym_reset_sync.u_sync.g_bit[0].u_second", "u_rx_reset_sync.u_sync.g_bit[0].u_second"]
to = ["u_sym_running_sync.g_bit[0].u_first", "u_rx_running_sync.g_bit[0].u_first"]
modes = ["func"]
reason = "each of the sym and rx domains sees the other's synchronized reset as a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_sym_reset_sync.u_sync.g_bit[0].u_second", "u_rx_reset_sync.u_sync.g_bit[0].u_second"]
to = ["u_sym_reset_pclk.u_sync.g_bit[0].u_first", "u_sym_reset_pclk.u_sync.g_bit[0].u_second",
      "u_rx_reset_pclk.u_sync.g_bit[0].u_first", "u_rx_reset_pclk.u_sync.g_bit[0].u_second"]
modes = ["func"]
reason = "the synchronized sym and rx resets enter a reset synchronizer of their own in pclk: the sym one clears the pclk side of the snapshot handshake at once and releases it on pclk, and both are sampled as levels for the readback registers and the status events"

# TEST MODE
[[crossing]]
scheme = "static"
from = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb"]
modes = ["capture"]
reason = "the tester sets the APB inputs before scan_en falls and holds them until scan_en rises, so they are constant through every capture (test-control note, Test ports)"

[[crossing]]
scheme = "static"
from = ["sym_rst_n", "rx_rst_n", "pclk_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds every reset port high while scan_en is low; a pattern that tests a reset changes it only while scan_en is high and scan_clk is held low (test-control note, Test ports)"

