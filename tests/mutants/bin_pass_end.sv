// Mutant 101: the bin pass ends on the same cycle when the datapath's busy term drops stages 0 to 2.
`ifndef BUSY_FIRST_STAGE
`define BUSY_FIRST_STAGE 3
`endif

// Defined in proof_check.v, which the SystemVerilog reader does not take
(* blackbox *)
module proof_check (
  input logic rst_n,
  input logic assumed,
  input logic ok
);
endmodule

module bin_pass_end_check #(
  parameter int NYQ_WRITE   = 259,
  parameter int FIRST_STAGE = 3
) (
  input logic        rst_n,
  input logic [9:0]  pass_cycle,
  input logic        it_run,
  input logic [11:0] item_event,
  input logic        dp_busy,
  input logic [16:0] lane_valid
);

  logic others;
  logic ok;

  // The other terms of pass_end
  assign others = (pass_cycle > 10'(NYQ_WRITE)) && !it_run && (item_event == '0);

  assign ok = !others || (dp_busy == |(lane_valid >> FIRST_STAGE));

  proof_check u_check (
    .rst_n   (rst_n),
    .assumed (1'b1),
    .ok      (ok)
  );

endmodule

bind ec_bin bin_pass_end_check #(
  .NYQ_WRITE   (NYQ_WRITE),
  .FIRST_STAGE (`BUSY_FIRST_STAGE)
) u_pass_end_check (
  .rst_n      (rst_n),
  .pass_cycle (pass_cycle),
  .it_run     (it_run),
  .item_event (item_event),
  .dp_busy    (dp_busy),
  .lane_valid (u_datapath.lane_valid)
);
