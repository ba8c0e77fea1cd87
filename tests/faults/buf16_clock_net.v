// good input for fault (b): sg13g2_buf_16 and sg13g2_inv_16 on clock nets
// only, through the hierarchy (top -> bpc_quad) and a clock gate's GCLK;
// an antenna diode on a clock net is allowed.
module bpc_quad (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  wire gclk, gclk_buf, rst_n;
  sg13g2_tiehi tie (.L_HI(rst_n));
  sg13g2_lgcp_1 cg (.CLK(clk), .GATE(en), .GCLK(gclk));
  sg13g2_buf_16 cbuf (.A(gclk), .X(gclk_buf));
  sg13g2_dfrbpq_1 r0 (.CLK(gclk_buf), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 r1 (.CLK(gclk_buf), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_antennanp ant (.A(gclk_buf));
endmodule

module bpc_top (clk, pos_clk, en, d, q, p, mem_q);
  input clk, pos_clk, en;
  input [1:0] d;
  output [1:0] q;
  output p;
  output [63:0] mem_q;
  wire pos_clk_n, rst_n;
  sg13g2_tiehi tie (.L_HI(rst_n));
  bpc_quad u_quad (.clk(clk), .en(en), .d(d), .q(q));
  sg13g2_inv_16 pinv (.A(pos_clk), .Y(pos_clk_n));
  sg13g2_dfrbpq_1 pr (.CLK(pos_clk_n), .D(en), .RESET_B(rst_n), .Q(p));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (.A_CLK(clk), .A_DOUT(mem_q));
endmodule
