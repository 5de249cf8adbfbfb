`timescale 1ns/1ps
// The whole block as a netlist, with the tree clocks taken at the controllers' OR cells.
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

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [13:0] us_data;
  logic        us_valid;
  logic [7:0]  scan_out;

  // Resets are held, so that only the controllers and the trees move.
  dragonera_ec dut (
    .tx_sym      (16'd0),
    .tx_valid    (1'b0),
    .rx_clk      (rx_clk),
    .rx_rst_n    (1'b0),
    .adc_data    (12'd0),
    .adc_valid   (1'b0),
    .us_data     (us_data),
    .us_valid    (us_valid),
    .pclk        (pclk),
    .pclk_rst_n  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sym_clk     (sym_clk),
    .sym_rst_n   (1'b0),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  assign sym_tree  = dut.\u_occ_sym.u_tree_or.u_cell .X;
  assign rx_tree   = dut.\u_occ_rx.u_tree_or.u_cell .X;
  assign pclk_tree = dut.\u_pclk_tm.u_tree_or.u_cell .X;

endmodule
