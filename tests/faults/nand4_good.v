// good input for fault (a): the same logic from approved cells (nand2/or2).
module bpc_top (clk, a, y);
  input clk;
  input [3:0] a;
  output y;
  wire n01, n23, n;
  wire rst_n;
  sg13g2_tiehi tie (.L_HI(rst_n));
  sg13g2_nand2_1 g0 (.A(a[0]), .B(a[1]), .Y(n01));
  sg13g2_nand2_1 g1 (.A(a[2]), .B(a[3]), .Y(n23));
  sg13g2_or2_1 g2 (.A(n01), .B(n23), .X(n));
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(n), .RESET_B(rst_n), .Q(y));
endmodule
