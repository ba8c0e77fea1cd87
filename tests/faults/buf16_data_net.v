// deliberate test bug: sg13g2_buf_16 drives a data net (a flop's D pin);
// buf_16 is allowed on clock nets only, so scripts/census.py must fail.
module bpc_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire rst_n;
  sg13g2_tiehi tie (.L_HI(rst_n));
  sg13g2_buf_16 big (.A(d), .X(d_buf));
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(d_buf), .RESET_B(rst_n), .Q(q));
endmodule
