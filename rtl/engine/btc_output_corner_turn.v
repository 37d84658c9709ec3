// Output corner turn

module btc_output_corner_turn (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         half_start,
    input  wire         row_pass,
    input  wire         column_pass,
    input  wire         decision_pass,
    input  wire         siso_valid,
    input  wire [255:0] siso_extrinsic,
    input  wire [63:0]  siso_decision,
    output wire         write_next,
    output wire [5:0]   write_address_next,
    output wire [255:0] write_data,
    output wire         finished
);

    // Each half-iteration makes 72 array shifts: 8 that insert the first
    // group, 56 that insert a codeword and extract a word, and 8 that flush
    // the last group. shift_count rests at 72 between half-iterations.
    localparam [6:0] SHIFTS_DONE = 7'd72;

    reg  [6:0]   shift_count;
    reg          row_shift;
    reg          column_shift;
    reg  [255:0] word;

    // Decode the shift phase
    wire draining = shift_count[6] & !shift_count[3];
    wire shift = (siso_valid & !shift_count[6]) | draining;
    wire last_in_group = shift_count[2:0] == 3'd7;
    assign finished = shift_count == SHIFTS_DONE;

    // Extract a word after the first group
    assign write_next = shift & (shift_count[6:3] != 4'd0);
    wire [2:0] group = shift_count[5:3] - 3'd1;
    wire [2:0] member = shift_count[2:0];
    assign write_address_next = column_pass ? {member, group} : {group, member};

    // Count shifts
    always @(posedge clk) begin
        if (!rst_n) begin
            shift_count <= SHIFTS_DONE;
            row_shift <= 1'b1;
            column_shift <= 1'b0;
        end else begin
            if (half_start) begin
                shift_count <= 7'd0;
            end else if (shift) begin
                shift_count <= shift_count + 7'd1;
            end
            if (shift & last_in_group) begin
                row_shift <= !row_shift;
                column_shift <= !column_shift;
            end
        end
    end

    // Put decisions in bit 0 of each value
    wire [255:0] insert_line;
    genvar position;
    generate
        for (position = 0; position < 64; position = position + 1) begin : g_position
            assign insert_line[4*position] = decision_pass ? siso_decision[position] : siso_extrinsic[4*position];
            assign insert_line[4*position+1 +: 3] = siso_extrinsic[4*position+1 +: 3];
        end
    endgenerate

    wire [255:0] front_line;

    btc_corner_turn_array #(
        .WIDTH (32)
    ) u_array (
        .clk          (clk),
        .shift        (shift),
        .row_shift    (row_shift),
        .column_shift (column_shift),
        .insert_line  (insert_line),
        .front_line   (front_line)
    );

    // Turn codeword slices into a tile word
    wire [255:0] tile_word;
    genvar tile_row;
    genvar tile_column;
    generate
        for (tile_row = 0; tile_row < 8; tile_row = tile_row + 1) begin : g_tile_row
            for (tile_column = 0; tile_column < 8; tile_column = tile_column + 1) begin : g_tile_column
                wire [3:0] row_value = front_line[4*(8*tile_row+tile_column) +: 4];
                wire [3:0] column_value = front_line[4*(8*tile_column+tile_row) +: 4];
                assign tile_word[4*(8*tile_row+tile_column) +: 4] = (column_value & {4{column_pass}}) | (row_value & {4{row_pass}});
            end
        end
    endgenerate

    // Register the write data
    always @(posedge clk) begin
        if (write_next) begin
            word <= tile_word;
        end
    end

    assign write_data = word;

endmodule
