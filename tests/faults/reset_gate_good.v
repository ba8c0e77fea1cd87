// good twin of reset_gate_direct.v: the synchronizer's output passes two
// more flops (hold0, hold1) before the AND gate, and resets through a scan bypass.
module bpc_top (clk, rst_n, scan_mode, valid, q);
  input clk;
  input rst_n;
  input scan_mode;
  input valid;
  output q;
  wire one, stage, released, reset_n, held, gate_off, load;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 sync0 (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage));
  sg13g2_dfrbpq_1 sync1 (.CLK(clk), .D(stage), .RESET_B(rst_n), .Q(released));
  sg13g2_mux2_1 bypass (.A0(released), .A1(rst_n), .S(scan_mode), .X(reset_n));
  sg13g2_dfrbpq_1 hold0 (.CLK(clk), .D(released), .RESET_B(reset_n), .Q(held));
  sg13g2_dfrbpq_1 hold1 (.CLK(clk), .D(held), .RESET_B(reset_n), .Q(gate_off));
  sg13g2_and2_1 gate (.A(valid), .B(gate_off), .X(load));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(load), .RESET_B(reset_n), .Q(q));
endmodule
