diff --git a/rtl/dragonera_ec.sv b/rtl/dragonera_ec.sv
index 3626820..d46f809 100644
--- a/rtl/dragonera_ec.sv
+++ b/rtl/dragonera_ec.sv
@@ -27,6 +27,7 @@ module dragonera_ec #(
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
+  output logic        apb_irq,
 
   // SYMBOL CLOCK
   input  logic        sym_clk,
@@ -599,6 +600,7 @@ module dragonera_ec #(
     .apb_prdata   (apb_prdata),
     .apb_pready   (apb_pready),
     .apb_pslverr  (apb_pslverr),
+    .apb_irq      (apb_irq),
     .sym_clk      (sym_clk_tree),
     .sym_rst_n    (sym_rst_sync_n),
     .sym_rst_pclk_n (sym_rst_pclk_n),
diff --git a/rtl/ec_apb.sv b/rtl/ec_apb.sv
index c16d983..7d2a090 100644
--- a/rtl/ec_apb.sv
+++ b/rtl/ec_apb.sv
@@ -20,6 +20,7 @@ module ec_apb
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
+  output logic        apb_irq,
 
   // SYM SIDE
   input  logic        sym_clk,
@@ -69,8 +70,9 @@ module ec_apb
   localparam logic [9:0] A_COEF_STATUS    = 10'h00C;
   localparam logic [9:0] A_COEF_RE        = 10'h00D;
   localparam logic [9:0] A_COEF_IM        = 10'h00E;
+  localparam logic [9:0] A_IRQ_EN         = 10'h00F;
 
-  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h01, 8'(NUM_PARTITIONS)};
+  localparam logic [31:0] ID_VALUE = {16'h4543, 8'h02, 8'(NUM_PARTITIONS)};
 
   // STATUS EVENTS INTO PCLK
   // Event order in the status arrays: slip, underrun, overrun, restart.
@@ -186,7 +188,8 @@ module ec_apb
       A_COEF_SEL,
       A_COEF_STATUS,
       A_COEF_RE,
-      A_COEF_IM: known_address = 1'b1;
+      A_COEF_IM,
+      A_IRQ_EN:  known_address = 1'b1;
       default:   known_address = 1'b0;
     endcase
   end
@@ -411,6 +414,26 @@ module ec_apb
     end
   end
 
+  // INTERRUPT
+  // The request is registered from the registered flags and enables, so it follows a flag or an
+  // enable write by one pclk cycle.
+  logic [3:0] irq_enable;
+  logic       irq_q;
+
+  always_ff @(posedge pclk or negedge pclk_rst_n) begin
+    if (!pclk_rst_n) begin
+      irq_enable <= '0;
+      irq_q      <= 1'b0;
+    end else begin
+      if (write_strobe && word_address == A_IRQ_EN && apb_pstrb[0]) begin
+        irq_enable <= apb_pwdata[3:0];
+      end
+      irq_q <= |(status_flag & irq_enable);
+    end
+  end
+
+  assign apb_irq = irq_q;
+
   // READ DATA AND ERRORS
   always_comb begin
     read_value = '0;
@@ -430,6 +453,7 @@ module ec_apb
       A_COEF_STATUS:    read_value = {30'd0, rb_busy, coef_done};
       A_COEF_RE:        read_value = {{8{coef_re[23]}}, coef_re};
       A_COEF_IM:        read_value = {{8{coef_im[23]}}, coef_im};
+      A_IRQ_EN:         read_value = {28'd0, irq_enable};
       default:          read_value = '0;
     endcase
   end
