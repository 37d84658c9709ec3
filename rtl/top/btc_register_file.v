// Fabric register file

module btc_register_file #(
    parameter [241:0] TABLE_RESET = {242{1'b0}}
) (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [6:0]   read_index,
    output reg  [31:0]  read_data,
    input  wire         write_enable,
    input  wire [6:0]   write_index,
    input  wire [3:0]   write_lanes,
    input  wire [31:0]  write_data,
    output wire         commit,
    output wire [241:0] shadow_set,
    input  wire         core_reset,
    input  wire         commit_pending_next,
    input  wire         transfer_busy,
    input  wire [87:0]  status_copy
);

    localparam [31:0] ID_VALUE = 32'h42544331;

    // Decode a commit
    assign commit = write_enable & (write_index == 7'd2) & write_lanes[0] & write_data[0];

    wire [241:0] shadow_next;
    wire [287:0] table_bytes;

    // Hold the shadow registers, entries 0x00 to 0x20 at byte addresses 0x100 to 0x120
    genvar k;
    generate
        for (k = 0; k < 33; k = k + 1) begin : entry
            localparam WIDTH = (k < 16) ? 8 : ((k < 32) ? 7 : 2);
            localparam OFFSET = (k < 16) ? 8 * k : ((k < 32) ? 128 + 7 * (k - 16) : 240);
            wire entry_write = write_enable & (write_index == 7'd64 + k / 4) & write_lanes[k % 4];

            btc_table_entry #(
                .WIDTH(WIDTH),
                .RESET_VALUE(TABLE_RESET[OFFSET +: WIDTH])
            ) u_entry (
                .clk(hclk),
                .rst_n(hresetn),
                .write_enable(entry_write),
                .write_data(write_data[8 * (k % 4) +: WIDTH]),
                .value(shadow_set[OFFSET +: WIDTH]),
                .next_value(shadow_next[OFFSET +: WIDTH])
            );

            assign table_bytes[8 * k +: 8] = {{(8 - WIDTH){1'b0}}, shadow_next[OFFSET +: WIDTH]};
        end
    endgenerate

    assign table_bytes[287:264] = 24'd0;

    // Select read data
    // Table and COMMIT reads see the write in the data phase beside them, so
    // a read right after a write returns the written value.
    always @(*) begin
        case (read_index)
            7'd0: read_data = ID_VALUE;
            7'd1: read_data = {29'd0, transfer_busy, commit_pending_next, core_reset};
            7'd2: read_data = {31'd0, commit_pending_next};
            7'd4: read_data = {16'd0, status_copy[15:0]};
            7'd5: read_data = {16'd0, status_copy[31:16]};
            7'd6: read_data = {8'd0, status_copy[55:32]};
            7'd7: read_data = status_copy[87:56];
            7'd64: read_data = table_bytes[31:0];
            7'd65: read_data = table_bytes[63:32];
            7'd66: read_data = table_bytes[95:64];
            7'd67: read_data = table_bytes[127:96];
            7'd68: read_data = table_bytes[159:128];
            7'd69: read_data = table_bytes[191:160];
            7'd70: read_data = table_bytes[223:192];
            7'd71: read_data = table_bytes[255:224];
            7'd72: read_data = table_bytes[287:256];
            default: read_data = 32'd0;
        endcase
    end

endmodule
