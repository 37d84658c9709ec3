// Engine whose holding flop is cleared in reset

module btc_engine (
    clk, rst_n, ld_valid, ld_ready, ld_addr, ld_data, ld_level, ld_bank,
    dec_rd_en, dec_rd_addr, dec_rd_data, dec_valid, dec_release,
    cfg_valid, cfg_bank, cfg_addr, cfg_data, st_busy, st_half,
    scan_en, scan_in, scan_out
);
    input clk;
    input rst_n;
    input ld_valid;
    output ld_ready;
    input [6:0] ld_addr;
    input [127:0] ld_data;
    input ld_level;
    input ld_bank;
    input dec_rd_en;
    input [5:0] dec_rd_addr;
    output [63:0] dec_rd_data;
    output dec_valid;
    input dec_release;
    input cfg_valid;
    input cfg_bank;
    input [6:0] cfg_addr;
    input [7:0] cfg_data;
    output st_busy;
    output [3:0] st_half;
    input scan_en;
    input [3:0] scan_in;
    output [3:0] scan_out;

    wire ready_next;
    wire ready_qn;
    wire hold_qn;
    wire hold_next;
    wire hold_set;

    // Ready flop, cleared in reset
    AND2x2_ASAP7_75t_L u_ready_next (.A(rst_n), .B(ld_valid), .Y(ready_next));
    DFFHQNx1_ASAP7_75t_L u_ready (.CLK(clk), .D(ready_next), .QN(ready_qn));
    INVx1_ASAP7_75t_L u_ready_out (.A(ready_qn), .Y(ld_ready));

    // Valid flag that holds its value, cleared in reset
    OR2x2_ASAP7_75t_L u_hold_keep (.A(dec_valid), .B(dec_release), .Y(hold_next));
    AND2x2_ASAP7_75t_L u_hold_set (.A(rst_n), .B(hold_next), .Y(hold_set));
    DFFHQNx1_ASAP7_75t_L u_hold (.CLK(clk), .D(hold_set), .QN(hold_qn));
    INVx1_ASAP7_75t_L u_valid_out (.A(hold_qn), .Y(dec_valid));

    assign dec_rd_data = 64'd0;
    assign st_busy = 1'b0;
    assign st_half = 4'd0;
    assign scan_out = 4'd0;
endmodule
