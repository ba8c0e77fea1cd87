// deliberate test bug: a behavioural line in a gate-level netlist; the
// census must fail on it, not skip it.
module bpc_top (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;
  always @(posedge clk) q <= d;
endmodule
