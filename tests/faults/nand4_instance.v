// deliberate test bug: instantiates sg13g2_nand4_1, a four-series cell the
// yield list removes; scripts/census.py must fail on it.
module bpc_top (clk, a, y);
  input clk;
  input [3:0] a;
  output y;
  wire n;
  wire rst_n;
  sg13g2_tiehi tie (.L_HI(rst_n));
  sg13g2_nand4_1 bad (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(n));
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(n), .RESET_B(rst_n), .Q(y));
endmodule
