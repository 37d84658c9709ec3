// Port registers on two clock branches, for the hand-off constraint check

module handoff_case (clk, in_data, in_valid, out_data);
    input clk;
    input in_data;
    input in_valid;
    output out_data;

    wire clk_root;
    wire clk_near;
    wire clk_delayed;
    wire clk_far;
    wire data_n;
    wire valid_n;
    wire both;
    wire out_n;

    // Clock tree, one branch a buffer later than the other
    BUFx4_ASAP7_75t_L u_clk_root (.A(clk), .Y(clk_root));
    BUFx4_ASAP7_75t_L u_clk_near (.A(clk_root), .Y(clk_near));
    BUFx2_ASAP7_75t_L u_clk_delay (.A(clk_root), .Y(clk_delayed));
    BUFx4_ASAP7_75t_L u_clk_far (.A(clk_delayed), .Y(clk_far));

    // Input registers, their product and the output register
    DFFHQNx1_ASAP7_75t_L u_in_data (.CLK(clk_near), .D(in_data), .QN(data_n));
    DFFHQNx1_ASAP7_75t_L u_in_valid (.CLK(clk_far), .D(in_valid), .QN(valid_n));
    NOR2x1_ASAP7_75t_L u_both (.A(data_n), .B(valid_n), .Y(both));
    DFFHQNx1_ASAP7_75t_L u_out (.CLK(clk_far), .D(both), .QN(out_n));
    INVx1_ASAP7_75t_L u_out_drive (.A(out_n), .Y(out_data));
endmodule
