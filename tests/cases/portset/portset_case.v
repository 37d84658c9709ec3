// Port registers of a small scanned block
// One chain runs scan_in -> u_chain_first -> u_in_reg -> u_out_reg ->
// u_chain_last -> scan_out. u_in_reg samples d and u_out_reg drives q, so
// they are on functional port paths; u_chain_first and u_chain_last are on
// port paths only in the shift mode, and u_retime only through rst_n.

module portset_case (clk, rst_n, d, q, scan_en, scan_in, scan_out);
    input clk;
    input rst_n;
    input d;
    output q;
    input scan_en;
    input scan_in;
    output scan_out;

    wire retimed_n, first_n, in_n, out_n, out_d, last_d;

    DFFHQNx1_ASAP7_75t_R u_retime (.CLK(clk), .D(rst_n), .QN(retimed_n));
    SDFHx1_ASAP7_75t_R u_chain_first (.CLK(clk), .D(retimed_n), .SE(scan_en), .SI(scan_in), .QN(first_n));
    SDFHx1_ASAP7_75t_R u_in_reg (.CLK(clk), .D(d), .SE(scan_en), .SI(first_n), .QN(in_n));
    INVx1_ASAP7_75t_R u_logic (.A(in_n), .Y(out_d));
    SDFHx1_ASAP7_75t_R u_out_reg (.CLK(clk), .D(out_d), .SE(scan_en), .SI(in_n), .QN(out_n));
    INVx1_ASAP7_75t_R u_out_buf (.A(out_n), .Y(q));
    NAND2xp5_ASAP7_75t_R u_last_logic (.A(first_n), .B(out_n), .Y(last_d));
    SDFHx1_ASAP7_75t_R u_chain_last (.CLK(clk), .D(last_d), .SE(scan_en), .SI(out_n), .QN(scan_out));
endmodule
