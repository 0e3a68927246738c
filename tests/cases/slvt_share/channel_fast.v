module hte_channel (clk_hi);
  input clk_hi;
  wire [9:0] n;
  BUFx2_ASAP7_75t_SL u_c0 (.A(clk_hi), .Y(n[0]));
  BUFx2_ASAP7_75t_SL u_c1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_c2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_SL u_c3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL u_c4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL u_c5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u_c6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u_c7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_L u_c8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_L u_r (.CLK(clk_hi), .D(n[8]), .QN(n[9]));
endmodule
