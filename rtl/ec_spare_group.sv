// Spare cells for metal-only changes, with every input tied and every output open.
module ec_spare_group (
  input logic clk
);

  // Synthesis would drop a cell that nothing reads, and ignores keep on a module instance, so each
  // cell carries it. A tie cell drives at most eight pins, as the library's fanout limit asks.
  logic [6:0] tie_low;
  logic       tie_high;

  // TIES
  (* keep *) sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  (* keep *) sg13g2_tielo u_tie_low0 (.L_LO(tie_low[0]));
  (* keep *) sg13g2_tielo u_tie_low1 (.L_LO(tie_low[1]));
  (* keep *) sg13g2_tielo u_tie_low2 (.L_LO(tie_low[2]));
  (* keep *) sg13g2_tielo u_tie_low3 (.L_LO(tie_low[3]));
  (* keep *) sg13g2_tielo u_tie_low4 (.L_LO(tie_low[4]));
  (* keep *) sg13g2_tielo u_tie_low5 (.L_LO(tie_low[5]));
  (* keep *) sg13g2_tielo u_tie_low6 (.L_LO(tie_low[6]));

  // FLOPS
  // On the domain's functional clock and in reset never. Scan joins SCE to scan_en and SCD to a chain.
  (* keep *) sg13g2_sdfrbpq_1 u_flop0 (
    .CLK     (clk),
    .RESET_B (tie_high),
    .D       (tie_low[0]),
    .SCE     (tie_low[0]),
    .SCD     (tie_low[0]),
    .Q       ()
  );
  (* keep *) sg13g2_sdfrbpq_1 u_flop1 (
    .CLK     (clk),
    .RESET_B (tie_high),
    .D       (tie_low[0]),
    .SCE     (tie_low[0]),
    .SCD     (tie_low[0]),
    .Q       ()
  );

  // GATES
  (* keep *) sg13g2_inv_1 u_inv0 (.A(tie_low[0]), .Y());
  (* keep *) sg13g2_inv_1 u_inv1 (.A(tie_low[0]), .Y());
  (* keep *) sg13g2_nand2_1 u_nand2_0 (.A(tie_low[1]), .B(tie_high), .Y());
  (* keep *) sg13g2_nand2_1 u_nand2_1 (.A(tie_low[1]), .B(tie_high), .Y());
  (* keep *) sg13g2_nor2_1 u_nor2_0 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) sg13g2_nor2_1 u_nor2_1 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) sg13g2_and2_1 u_and2_0 (.A(tie_low[1]), .B(tie_high), .X());
  (* keep *) sg13g2_and2_1 u_and2_1 (.A(tie_low[1]), .B(tie_high), .X());
  (* keep *) sg13g2_nor2b_1 u_nor2b_0 (.A(tie_low[2]), .B_N(tie_low[2]), .Y());
  (* keep *) sg13g2_nor2b_1 u_nor2b_1 (.A(tie_low[2]), .B_N(tie_low[2]), .Y());
  (* keep *) sg13g2_or2_1 u_or2 (.A(tie_low[2]), .B(tie_low[2]), .X());
  (* keep *) sg13g2_and4_1 u_and4 (.A(tie_low[2]), .B(tie_low[2]), .C(tie_high), .D(tie_high), .X());
  (* keep *) sg13g2_nor3_1 u_nor3 (.A(tie_low[3]), .B(tie_low[3]), .C(tie_low[3]), .Y());
  (* keep *) sg13g2_nor4_1 u_nor4 (.A(tie_low[3]), .B(tie_low[3]), .C(tie_low[3]), .D(tie_low[3]), .Y());
  (* keep *) sg13g2_a21oi_1 u_a21oi (.A1(tie_low[3]), .A2(tie_low[4]), .B1(tie_low[4]), .Y());
  (* keep *) sg13g2_a21o_1 u_a21o (.A1(tie_low[4]), .A2(tie_low[4]), .B1(tie_low[4]), .X());
  (* keep *) sg13g2_o21ai_1 u_o21ai (.A1(tie_low[4]), .A2(tie_low[4]), .B1(tie_low[4]), .Y());
  (* keep *) sg13g2_a22oi_1 u_a22oi (.A1(tie_low[5]), .A2(tie_low[5]), .B1(tie_low[5]), .B2(tie_low[5]), .Y());
  (* keep *) sg13g2_mux2_1 u_mux2 (.A0(tie_low[5]), .A1(tie_low[5]), .S(tie_low[5]), .X());
  (* keep *) sg13g2_xor2_1 u_xor2 (.A(tie_low[5]), .B(tie_low[6]), .X());
  (* keep *) sg13g2_buf_2 u_buf (.A(tie_low[6]), .X());
  (* keep *) sg13g2_dlygate4sd3_1 u_delay (.A(tie_low[6]), .X());

endmodule
