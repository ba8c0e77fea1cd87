// deliberate test bug: the reset synchronizer's output stage (sync1) gates
// the capture flop's D through an AND gate, so check_reset_gate.py must fail.
module bpc_top (clk, rst_n, scan_mode, valid, q);
  input clk;
  input rst_n;
  input scan_mode;
  input valid;
  output q;
  wire one, stage, released, reset_n, load;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 sync0 (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage));
  sg13g2_dfrbpq_1 sync1 (.CLK(clk), .D(stage), .RESET_B(rst_n), .Q(released));
  sg13g2_mux2_1 bypass (.A0(released), .A1(rst_n), .S(scan_mode), .X(reset_n));
  sg13g2_and2_1 gate (.A(valid), .B(released), .X(load));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(load), .RESET_B(reset_n), .Q(q));
endmodule
