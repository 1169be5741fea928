module ciu_lane (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u_inv0 (.A(n1), .Y(n2));
 INVx2_ASAP7_75t_SL u_inv1 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
