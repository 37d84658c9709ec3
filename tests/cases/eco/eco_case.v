// ECO figure case: port registers on the root leaf or behind a delay chain
module eco_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire c0, c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;
  wire n_in, n0, n1, n2, n3, n_out, late_in, late_out;

  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(c0));
  BUFx2_ASAP7_75t_L u_delay1 (.A(c0), .Y(c1));
  BUFx2_ASAP7_75t_L u_delay2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L u_delay3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L u_delay4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_L u_delay5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_L u_delay6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_L u_delay7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_L u_delay8 (.A(c7), .Y(c8));
  BUFx2_ASAP7_75t_L u_delay9 (.A(c8), .Y(c9));
  BUFx2_ASAP7_75t_L u_delay10 (.A(c9), .Y(c10));

  DFFHQNx1_ASAP7_75t_L u_in_reg (.CLK(c0), .D(din), .QN(n_in));
  DFFHQNx1_ASAP7_75t_L u_reg0 (.CLK(c0), .D(n_in), .QN(n0));
  DFFHQNx1_ASAP7_75t_L u_reg1 (.CLK(c0), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_reg2 (.CLK(c0), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_L u_reg3 (.CLK(c0), .D(n2), .QN(n3));
  DFFHQNx1_ASAP7_75t_L u_out_reg (.CLK(c0), .D(n3), .QN(n_out));
  BUFx2_ASAP7_75t_L u_out_buf (.A(n_out), .Y(dout));
endmodule
