diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/ec_seq_load.sv",
     "rtl/ec_seq_start.sv",
     "rtl/ec_spare_group.sv",
+    "rtl/ec_spare_group_used.sv",
     "rtl/ec_sram_1p_256x32.sv",
     "rtl/ec_sram_1p_512x64.sv",
     "rtl/ec_sram_2p_256x16.sv",
diff --git a/rtl/dragonera_ec.sv b/rtl/dragonera_ec.sv
--- a/rtl/dragonera_ec.sv
+++ b/rtl/dragonera_ec.sv
@@ -585,6 +585,15 @@ module dragonera_ec #(
     .overrun       (overrun)
   );
 
+  // TRIAL REGISTER
+  // TRIAL (0x044) is held in spare flops. TX_SEEN is set by tx_valid and held until the sym reset, and
+  // reaches pclk through two flops on the sym reset released on pclk, as the status events do.
+  logic [2:0] trial_scratch;
+  logic [2:0] trial_scratch_next;
+  logic       trial_tx_seen_sym;
+  logic       trial_tx_seen_first;
+  logic       trial_tx_seen_pclk;
+
   // REGISTERS
   ec_apb #(
     .NUM_PARTITIONS  (NUM_PARTITIONS),
@@ -629,7 +638,10 @@ module dragonera_ec #(
     .rx_rst_n     (rx_rst_sync_n),
     .rx_rst_pclk_n (rx_rst_pclk_n),
     .underrun     (underrun),
-    .overrun      (overrun)
+    .overrun      (overrun),
+    .trial_scratch      (trial_scratch),
+    .trial_scratch_next (trial_scratch_next),
+    .trial_tx_seen      (trial_tx_seen_pclk)
   );
 
   // SCAN
@@ -785,7 +797,17 @@ module dragonera_ec #(
   ec_spare_group u_spare_sym_01 (.clk(sym_clk_tree));
   ec_spare_group u_spare_sym_02 (.clk(sym_clk_tree));
   ec_spare_group u_spare_sym_03 (.clk(sym_clk_tree));
-  ec_spare_group u_spare_sym_04 (.clk(sym_clk_tree));
+  ec_spare_group_used #(
+    .USED (2'b01)
+  ) u_spare_sym_04 (
+    .clk           (sym_clk_tree),
+    .flop0_d       (trial_tx_seen_sym | tx_valid),
+    .flop0_reset_n (sym_rst_sync_n),
+    .flop0_q       (trial_tx_seen_sym),
+    .flop1_d       (1'b0),
+    .flop1_reset_n (1'b1),
+    .flop1_q       ()
+  );
   ec_spare_group u_spare_sym_05 (.clk(sym_clk_tree));
   ec_spare_group u_spare_sym_06 (.clk(sym_clk_tree));
   ec_spare_group u_spare_sym_07 (.clk(sym_clk_tree));
@@ -848,9 +870,39 @@ module dragonera_ec #(
   ec_spare_group u_spare_rx_03 (.clk(rx_clk_tree));
   ec_spare_group u_spare_rx_04 (.clk(rx_clk_tree));
   ec_spare_group u_spare_pclk_00 (.clk(pclk_tree));
-  ec_spare_group u_spare_pclk_01 (.clk(pclk_tree));
-  ec_spare_group u_spare_pclk_02 (.clk(pclk_tree));
-  ec_spare_group u_spare_pclk_03 (.clk(pclk_tree));
+  ec_spare_group_used #(
+    .USED (2'b01)
+  ) u_spare_pclk_01 (
+    .clk           (pclk_tree),
+    .flop0_d       (trial_scratch_next[2]),
+    .flop0_reset_n (pclk_rst_sync_n),
+    .flop0_q       (trial_scratch[2]),
+    .flop1_d       (1'b0),
+    .flop1_reset_n (1'b1),
+    .flop1_q       ()
+  );
+  ec_spare_group_used #(
+    .USED (2'b11)
+  ) u_spare_pclk_02 (
+    .clk           (pclk_tree),
+    .flop0_d       (trial_scratch_next[0]),
+    .flop0_reset_n (pclk_rst_sync_n),
+    .flop0_q       (trial_scratch[0]),
+    .flop1_d       (trial_scratch_next[1]),
+    .flop1_reset_n (pclk_rst_sync_n),
+    .flop1_q       (trial_scratch[1])
+  );
+  ec_spare_group_used #(
+    .USED (2'b11)
+  ) u_spare_pclk_03 (
+    .clk           (pclk_tree),
+    .flop0_d       (trial_tx_seen_sym),
+    .flop0_reset_n (sym_rst_pclk_n),
+    .flop0_q       (trial_tx_seen_first),
+    .flop1_d       (trial_tx_seen_first),
+    .flop1_reset_n (sym_rst_pclk_n),
+    .flop1_q       (trial_tx_seen_pclk)
+  );
 
   // ASSERTIONS
   always_ff @(posedge sym_clk_tree) begin
diff --git a/rtl/ec_apb.sv b/rtl/ec_apb.sv
--- a/rtl/ec_apb.sv
+++ b/rtl/ec_apb.sv
@@ -51,7 +51,12 @@ module ec_apb
   input  logic        rx_rst_n,
   input  logic        rx_rst_pclk_n,    // rx reset, released on pclk
   input  logic        underrun,
-  input  logic        overrun
+  input  logic        overrun,
+
+  // TRIAL REGISTER
+  input  logic [2:0]  trial_scratch,      // spare flops at the top level
+  output logic [2:0]  trial_scratch_next,
+  input  logic        trial_tx_seen       // sym level, synchronized into pclk
 );
 
   // ADDRESS MAP
@@ -71,6 +76,7 @@ module ec_apb
   localparam logic [9:0] A_COEF_RE        = 10'h00D;
   localparam logic [9:0] A_COEF_IM        = 10'h00E;
   localparam logic [9:0] A_IRQ_EN         = 10'h00F;
+  localparam logic [9:0] A_TRIAL          = 10'h011;
 
   localparam logic [31:0] ID_VALUE = {16'h4543, 8'h02, 8'(NUM_PARTITIONS)};
 
@@ -189,7 +195,8 @@ module ec_apb
       A_COEF_STATUS,
       A_COEF_RE,
       A_COEF_IM,
-      A_IRQ_EN:  known_address = 1'b1;
+      A_IRQ_EN,
+      A_TRIAL:   known_address = 1'b1;
       default:   known_address = 1'b0;
     endcase
   end
@@ -434,6 +441,13 @@ module ec_apb
 
   assign apb_irq = irq_q;
 
+  // TRIAL
+  // The scratch bits are flops of the spare groups, so only their next state is made here.
+  logic trial_write;
+
+  assign trial_write        = write_strobe && word_address == A_TRIAL && apb_pstrb[0];
+  assign trial_scratch_next = trial_write ? apb_pwdata[2:0] : trial_scratch;
+
   // READ DATA AND ERRORS
   always_comb begin
     read_value = '0;
@@ -454,6 +468,7 @@ module ec_apb
       A_COEF_RE:        read_value = {{8{coef_re[23]}}, coef_re};
       A_COEF_IM:        read_value = {{8{coef_im[23]}}, coef_im};
       A_IRQ_EN:         read_value = {28'd0, irq_enable};
+      A_TRIAL:          read_value = {28'd0, trial_tx_seen, trial_scratch};
       default:          read_value = '0;
     endcase
   end
diff --git a/rtl/ec_spare_group_used.sv b/rtl/ec_spare_group_used.sv
new file mode 100644
--- /dev/null
+++ b/rtl/ec_spare_group_used.sv
@@ -0,0 +1,71 @@
+// Spare group whose flops a metal-only change has taken, with the same cells under the same names.
+module ec_spare_group_used #(
+  parameter logic [1:0] USED = 2'b11   // flops taken by the change; the others stay tied
+) (
+  input  logic clk,
+  input  logic flop0_d,
+  input  logic flop0_reset_n,
+  output logic flop0_q,
+  input  logic flop1_d,
+  input  logic flop1_reset_n,
+  output logic flop1_q
+);
+
+  logic [6:0] tie_low;
+  logic       tie_high;
+
+  // TIES
+  (* keep *) sg13g2_tiehi u_tie_high (.L_HI(tie_high));
+  (* keep *) sg13g2_tielo u_tie_low0 (.L_LO(tie_low[0]));
+  (* keep *) sg13g2_tielo u_tie_low1 (.L_LO(tie_low[1]));
+  (* keep *) sg13g2_tielo u_tie_low2 (.L_LO(tie_low[2]));
+  (* keep *) sg13g2_tielo u_tie_low3 (.L_LO(tie_low[3]));
+  (* keep *) sg13g2_tielo u_tie_low4 (.L_LO(tie_low[4]));
+  (* keep *) sg13g2_tielo u_tie_low5 (.L_LO(tie_low[5]));
+  (* keep *) sg13g2_tielo u_tie_low6 (.L_LO(tie_low[6]));
+
+  // FLOPS
+  // A flop that the change has not taken keeps its tied data and inactive reset.
+  (* keep *) sg13g2_sdfrbpq_1 u_flop0 (
+    .CLK     (clk),
+    .RESET_B (USED[0] ? flop0_reset_n : tie_high),
+    .D       (USED[0] ? flop0_d : tie_low[0]),
+    .SCE     (tie_low[0]),
+    .SCD     (tie_low[0]),
+    .Q       (flop0_q)
+  );
+  (* keep *) sg13g2_sdfrbpq_1 u_flop1 (
+    .CLK     (clk),
+    .RESET_B (USED[1] ? flop1_reset_n : tie_high),
+    .D       (USED[1] ? flop1_d : tie_low[0]),
+    .SCE     (tie_low[0]),
+    .SCD     (tie_low[0]),
+    .Q       (flop1_q)
+  );
+
+  // GATES
+  // The change's gates are written in the unit that owns the logic, and the layout maps them onto these.
+  (* keep *) sg13g2_inv_1 u_inv0 (.A(tie_low[0]), .Y());
+  (* keep *) sg13g2_inv_1 u_inv1 (.A(tie_low[0]), .Y());
+  (* keep *) sg13g2_nand2_1 u_nand2_0 (.A(tie_low[1]), .B(tie_high), .Y());
+  (* keep *) sg13g2_nand2_1 u_nand2_1 (.A(tie_low[1]), .B(tie_high), .Y());
+  (* keep *) sg13g2_nor2_1 u_nor2_0 (.A(tie_low[1]), .B(tie_low[1]), .Y());
+  (* keep *) sg13g2_nor2_1 u_nor2_1 (.A(tie_low[1]), .B(tie_low[1]), .Y());
+  (* keep *) sg13g2_and2_1 u_and2_0 (.A(tie_low[1]), .B(tie_high), .X());
+  (* keep *) sg13g2_and2_1 u_and2_1 (.A(tie_low[1]), .B(tie_high), .X());
+  (* keep *) sg13g2_nor2b_1 u_nor2b_0 (.A(tie_low[2]), .B_N(tie_low[2]), .Y());
+  (* keep *) sg13g2_nor2b_1 u_nor2b_1 (.A(tie_low[2]), .B_N(tie_low[2]), .Y());
+  (* keep *) sg13g2_or2_1 u_or2 (.A(tie_low[2]), .B(tie_low[2]), .X());
+  (* keep *) sg13g2_and4_1 u_and4 (.A(tie_low[2]), .B(tie_low[2]), .C(tie_high), .D(tie_high), .X());
+  (* keep *) sg13g2_nor3_1 u_nor3 (.A(tie_low[3]), .B(tie_low[3]), .C(tie_low[3]), .Y());
+  (* keep *) sg13g2_nor4_1 u_nor4 (.A(tie_low[3]), .B(tie_low[3]), .C(tie_low[3]), .D(tie_low[3]), .Y());
+  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1(tie_low[3]), .A2(tie_low[4]), .B1(tie_low[4]), .Y());
+  (* keep *) sg13g2_a21o_1 u_a21o (.A1(tie_low[4]), .A2(tie_low[4]), .B1(tie_low[4]), .X());
+  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1(tie_low[4]), .A2(tie_low[4]), .B1(tie_low[4]), .Y());
+  (* keep *) sg13g2_a22oi_1 u_a22oi (.A1(tie_low[5]), .A2(tie_low[5]), .B1(tie_low[5]), .B2(tie_low[5]), .Y());
+  (* keep *) sg13g2_mux2_1 u_mux2 (.A0(tie_low[5]), .A1(tie_low[5]), .S(tie_low[5]), .X());
+  (* keep *) sg13g2_xor2_1 u_xor2 (.A(tie_low[5]), .B(tie_low[6]), .X());
+  (* keep *) sg13g2_buf_2 u_buf (.A(tie_low[6]), .X());
+  (* keep *) sg13g2_dlygate4sd3_1 u_delay (.A(tie_low[6]), .X());
+
+endmodule
