// Copy of the fetch round's beam slots for the phase multiplexer, kept as a
// module of its own so that synthesis does not merge it with the round
// register, which stands south of the coefficient table
module bpc_phase_slot (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] next_slot,
  output logic [3:0] slot
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'b0001;
    end else begin
      slot <= next_slot;
    end
  end

endmodule
