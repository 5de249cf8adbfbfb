// Mutant 107: the load's held half, loaded in more cycles, still gives every word the same half.
(* blackbox *)
module proof_check (
  input logic rst_n,
  input logic assumed,
  input logic ok
);
endmodule

module seq_load_half_check (
  input logic        clk,
  input logic        rst_n,
  input logic        load_start,
  input logic        load_busy,
  input logic        half_valid,
  input logic [1:0]  a_valid,
  input logic [1:0]  b_valid,
  input logic [15:0] a_data,
  input logic [15:0] b_data,
  input logic [15:0] half
);

  logic [15:0] half_mutant;
  logic        takes_half;

  // The half register under the mutant's load rule, '!load_start && b_valid[1]' stuck at 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_mutant <= '0;
    end else if (half_valid || !a_valid[1]) begin
`ifdef HALF_FROM_OTHER_PORT
      half_mutant <= half_valid ? b_data : a_data;
`else
      half_mutant <= half_valid ? a_data : b_data;
`endif
    end
  end

  assign takes_half = half_valid && b_valid[1];

  // u_seq never starts a load while the last one runs (seq_load_start.sv)
  proof_check u_check (
    .rst_n   (rst_n),
    .assumed (!(load_start && load_busy)),
    .ok      (!takes_half || (half_mutant == half))
  );

endmodule

bind ec_seq_load seq_load_half_check u_half_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .load_start (load_start),
  .load_busy  (load_busy),
  .half_valid (half_valid),
  .a_valid    (a_valid),
  .b_valid    (b_valid),
  .a_data     (a_data),
  .b_data     (b_data),
  .half       (half)
);
