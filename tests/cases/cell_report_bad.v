module cell_report_bad(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  NAND2xp5_ASAP7_75t_R u_fractional (.A(a), .B(b), .Y(n1));
  AO33x2_ASAP7_75t_R u_three_leg (.A1(a), .A2(b), .A3(n1), .B1(a), .B2(b), .B3(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_slvt_flop (.CLK(clk), .D(n2), .QN(q));
  NOT_A_KIT_CELL u_unknown (.A(q), .Y(n3));
  INVx2_ASAP7_75t_R u_fine (.A(n3), .Y(y));
endmodule
