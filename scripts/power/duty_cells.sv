// Behavioural views of the library cells that the RTL instantiates, for elaboration and simulation.
module sg13g2_dfrbpq_1 (
  input  logic CLK,
  input  logic RESET_B,
  input  logic D,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_or2_2 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A | B;

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q <= GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
