// Parity stage with too many SLVT cells
module parity_stage (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input c;
  output q;
  wire ab;
  wire abc;
  wire qn;

  XOR2x1_ASAP7_75t_SL u_xor_ab (.A(a), .B(b), .Y(ab));
  XOR2x2_ASAP7_75t_SL u_xor_abc (.A(ab), .B(c), .Y(abc));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(abc), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
