module cell_report_good(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n1), .QN(q));
  INVx2_ASAP7_75t_L u_out (.A(q), .Y(y));
  BUFx2_ASAP7_75t_SL u_spare (.A(a), .Y());
  fakeram7_256x32 u_macro (.clk(clk));
endmodule
