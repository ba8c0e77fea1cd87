// Asynchronous reset checks of the synchronizers, bound into the RTL by tests/run_bench.sh
`timescale 1ps/1ps

// Both stages must be 0 one picosecond after the reset falls, before any
// clock edge. A check sampled at clock edges sees a stage that is cleared
// only at the next edge just when such an edge comes while the reset is
// asserted.

// toggle synchronizer
module bpc_sync_reset_checks (
  input logic reset_n,
  input logic first_stage,
  input logic data_out
);

  always @(negedge reset_n) begin
    #1;
    if (!reset_n)
      assert (!first_stage && !data_out)
        else $error("synchronizer stages %b%b 1 ps after the core reset fell", first_stage, data_out);
  end

endmodule

// reset synchronizers
module bpc_reset_sync_reset_checks (
  input logic       reset_in_n,
  input logic [1:0] stages
);

  always @(negedge reset_in_n) begin
    #1;
    if (!reset_in_n)
      assert (stages == 2'b00)
        else $error("reset synchronizer stages %b 1 ps after its reset fell", stages);
  end

endmodule

bind bpc_sync bpc_sync_reset_checks u_async_reset_checks (
  .reset_n     (reset_n),
  .first_stage (first_stage),
  .data_out    (data_out)
);

bind bpc_reset_sync bpc_reset_sync_reset_checks u_async_reset_checks (
  .reset_in_n (reset_in_n),
  .stages     (stages)
);
