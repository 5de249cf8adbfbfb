`timescale 1ns/1ps
// The three clock controllers as RTL, for the controller testbench.
module occ_dut (
  input  logic sym_clk,
  input  logic rx_clk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic sym_tree,
  output logic rx_tree,
  output logic pclk_tree
);

  ec_occ u_occ_sym (
    .func_clk  (sym_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .tree_clk  (sym_tree)
  );

  ec_occ u_occ_rx (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .tree_clk  (rx_tree)
  );

  ec_pclk_tm u_pclk_tm (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .tree_clk  (pclk_tree)
  );

endmodule
