diff --git a/constraints/capture.sdc b/constraints/capture.sdc
index e9923db..e59fdd2 100644
--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -35,7 +35,7 @@ source [file join [file dirname [info script]] resets.sdc]
 # The pclk logic captures on one scan_clk pulse. The specification gives these ports no budget in this
 # mode, so they are bounded like asynchronous ports.
 set_max_delay -ignore_clock_latency 7.0 -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
-set_max_delay -ignore_clock_latency 7.0 -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
+set_max_delay -ignore_clock_latency 7.0 -to [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
 
 # CROSSINGS
 # The sym_clk pulses, the rx_clk pulses and the scan_clk pulse of one capture have no fixed relation, so
diff --git a/constraints/func.sdc b/constraints/func.sdc
index 6d2d937..1a73810 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -30,7 +30,7 @@ source [file join [file dirname [info script]] resets.sdc]
 # APB
 set pclk_outside [at_mean_arrival pclk]
 set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
-set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
+set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
 set_input_delay {*}$pclk_outside -max 9.0 $apb_inputs
 set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
 set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index a38a7ef..2298b0f 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -34,7 +34,7 @@ source [file join [file dirname [info script]] resets.sdc]
 # Held by the tester while the chains shift. The specification gives them no budget in this mode, so
 # they are bounded like asynchronous ports.
 set_max_delay -ignore_clock_latency 7.0 -from [get_ports {tx_sym[*] tx_valid adc_data[*] adc_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
-set_max_delay -ignore_clock_latency 7.0 -to [get_ports {us_data[*] us_valid apb_prdata[*] apb_pready apb_pslverr}]
+set_max_delay -ignore_clock_latency 7.0 -to [get_ports {us_data[*] us_valid apb_prdata[*] apb_pready apb_pslverr apb_irq}]
 
 # SCAN CHAINS
 # The tester's own timing, against the mean scan_clk arrival at the chains' registers (about 2 ns after the
