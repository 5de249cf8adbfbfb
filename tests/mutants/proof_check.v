// Assumption and assertion cell of the mutant proofs, read by Yosys's own Verilog reader.
module proof_check (
  input rst_n,
  input assumed,
  input ok
);

  // The proof starts in reset and then leaves every input free
  initial assume (!rst_n);

  always @* assume (assumed);

  always @* assert (ok);

endmodule
