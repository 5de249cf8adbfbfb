diff --git a/tb/dragonera_ec_tb.sv b/tb/dragonera_ec_tb.sv
--- a/tb/dragonera_ec_tb.sv
+++ b/tb/dragonera_ec_tb.sv
@@ -1146,6 +1146,8 @@ module dragonera_ec_tb;
 
     // unmapped addresses: PSLVERR, read data 0, no effect
     for (int address = 12'h040; address < 4096; address += 4) begin
+      if (is_mapped(address[11:0]))
+        continue;
       apb_access(1'b0, address[11:0], 32'h0, 4'h0, 1'b0, value, slverr);
       if (slverr !== 1'b1 || value !== 32'h0)
         fail($sformatf("read of unmapped %h: PSLVERR %b, data %h", address, slverr, value));
diff --git a/tb/ec_tb_pkg.sv b/tb/ec_tb_pkg.sv
--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -36,6 +36,7 @@ package ec_tb_pkg;
   localparam logic [11:0] REG_COEF_RE        = 12'h034;
   localparam logic [11:0] REG_COEF_IM        = 12'h038;
   localparam logic [11:0] REG_IRQ_EN         = 12'h03c;
+  localparam logic [11:0] REG_TRIAL          = 12'h044;
 
   // CTRL fields
   localparam int CTRL_ENABLE = 0;
@@ -72,7 +73,7 @@ package ec_tb_pkg;
   } reg_info_t;
 
   function automatic int register_count();
-    return 16;
+    return 17;
   endfunction
 
   function automatic reg_info_t register_info(int index);
@@ -93,13 +94,15 @@ package ec_tb_pkg;
       12: info = '{"COEF_STATUS",    REG_COEF_STATUS,    REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
       13: info = '{"COEF_RE",        REG_COEF_RE,        REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
       14: info = '{"COEF_IM",        REG_COEF_IM,        REG_RO,  32'h0000_0000, 32'hffff_ffff, 32'h0};
-      default: info = '{"IRQ_EN",    REG_IRQ_EN,         REG_RW,  32'h0000_0000, 32'hffff_ffff, 32'hf};
+      15: info = '{"IRQ_EN",         REG_IRQ_EN,         REG_RW,  32'h0000_0000, 32'hffff_ffff, 32'hf};
+      // TX_SEEN (bit 3) stays 0 in the register sweep, which sends no transmit symbol.
+      default: info = '{"TRIAL",     REG_TRIAL,          REG_RW,  32'h0000_0000, 32'hffff_ffff, 32'h7};
     endcase
     return info;
   endfunction
 
   function automatic bit is_mapped(logic [11:0] address);
-    return address < 12'h040;
+    return address < 12'h040 || address[11:2] == REG_TRIAL[11:2];
   endfunction
 
   // SAMPLE FORMATS
