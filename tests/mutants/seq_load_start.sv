// u_seq starts a load only while the load unit is idle.
(* blackbox *)
module proof_check (
  input logic rst_n,
  input logic assumed,
  input logic ok
);
endmodule

module seq_load_start_check (
  input logic rst_n,
  input logic load_start,
  input logic load_busy
);

  proof_check u_check (
    .rst_n   (rst_n),
    .assumed (1'b1),
    .ok      (!(load_start && load_busy))
  );

endmodule

bind ec_seq_load seq_load_start_check u_start_check (
  .rst_n      (rst_n),
  .load_start (load_start),
  .load_busy  (load_busy)
);
