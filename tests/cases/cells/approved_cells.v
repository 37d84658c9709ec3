// Parity stage with approved cells
module parity_stage (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire ab;
  wire abc;
  wire qn;

  XOR2x1_ASAP7_75t_R u_xor_ab (.A(a), .B(b), .Y(ab));
  XOR2x2_ASAP7_75t_L u_xor_abc (.A(ab), .B(c), .Y(abc));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(abc), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
  TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule

module parity_pair (clk, a, b, c, q0, q1);
  input clk;
  input a;
  input b;
  input c;
  output q0;
  output q1;

  parity_stage u_stage0 (.clk(clk), .a(a), .b(b), .c(c), .q(q0));
  parity_stage u_stage1 (.clk(clk), .a(b), .b(c), .c(a), .q(q1));
  fakeram7_64x256 u_ram ();
  BUFx2_ASAP7_75t_SL u_spare (.A(a), .Y());
endmodule
