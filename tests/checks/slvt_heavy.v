// ============================================================================
// slvt_heavy.v: netlist with three SLVT cells in eight
// ============================================================================
module slvt_heavy (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;

 NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL g3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_L g4 (.A(n3), .B(a), .Y(n4));
 OR2x2_ASAP7_75t_L g5 (.A(n4), .B(b), .Y(n5));
 DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n5), .QN(y));
 INVx1_ASAP7_75t_R g6 (.A(a), .Y());
 INVx1_ASAP7_75t_R g7 (.A(b), .Y());
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
