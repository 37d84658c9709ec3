// Port register case: core and fabric ports with their first and last registers
module port_register_case (clk, hclk, smp_valid, smp_data, smp_ready, bit_ready, bit_valid, ahb_hsel);
  input clk;
  input hclk;
  input smp_valid;
  input [1:0] smp_data;
  output smp_ready;
  input bit_ready;
  output bit_valid;
  input ahb_hsel;

  wire valid_buffered;
  wire valid_n;
  wire data0_n;
  wire data1_n;
  wire ready_n;
  wire load;
  wire hsel_n;

  // Sample port
  BUFx2_ASAP7_75t_L u_valid_buffer (.A(smp_valid), .Y(valid_buffered));
  DFFHQNx1_ASAP7_75t_L u_valid_reg (.CLK(clk), .D(valid_buffered), .QN(valid_n));
  DFFHQNx1_ASAP7_75t_L u_data0_reg (.CLK(clk), .D(smp_data[0]), .QN(data0_n));
  DFFHQNx1_ASAP7_75t_L u_data1_reg (.CLK(clk), .D(smp_data[1]), .QN(data1_n));
  DFFHQNx1_ASAP7_75t_L u_ready_reg (.CLK(clk), .D(valid_n), .QN(ready_n));
  INVx1_ASAP7_75t_L u_ready_inverter (.A(ready_n), .Y(smp_ready));

  // Bit port
  AND2x2_ASAP7_75t_L u_load_gate (.A(bit_ready), .B(valid_n), .Y(load));
  DFFHQNx1_ASAP7_75t_L u_bit_reg (.CLK(clk), .D(load), .QN(bit_valid));

  // Fabric port
  DFFHQNx1_ASAP7_75t_L u_hsel_reg (.CLK(hclk), .D(ahb_hsel), .QN(hsel_n));
endmodule
