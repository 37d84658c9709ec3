// Port path case: two port registers clocked two buffers after four others
module port_paths_case (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire c0, c1, c2, n_in, n0, n1, n2, n3, n_out;

  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(c0));
  BUFx4_ASAP7_75t_L u_delay1 (.A(c0), .Y(c1));
  BUFx4_ASAP7_75t_L u_delay2 (.A(c1), .Y(c2));

  DFFHQNx1_ASAP7_75t_L u_in_reg (.CLK(c2), .D(din), .QN(n_in));
  DFFHQNx1_ASAP7_75t_L u_reg0 (.CLK(c0), .D(n_in), .QN(n0));
  DFFHQNx1_ASAP7_75t_L u_reg1 (.CLK(c0), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_L u_reg2 (.CLK(c0), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_L u_reg3 (.CLK(c0), .D(n2), .QN(n3));
  DFFHQNx1_ASAP7_75t_L u_out_reg (.CLK(c2), .D(n3), .QN(n_out));
  BUFx2_ASAP7_75t_L u_out_buf (.A(n_out), .Y(dout));
endmodule
