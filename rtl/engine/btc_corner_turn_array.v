// Corner-turn shift array

module btc_corner_turn_array #(
    parameter WIDTH = 32
) (
    input  wire               clk,
    input  wire               shift,
    input  wire               row_shift,
    input  wire               column_shift,
    input  wire [8*WIDTH-1:0] insert_line,
    output wire [8*WIDTH-1:0] front_line
);

    // An 8 x 8 array of elements. A row shift moves every row up by one and
    // fills row 7 from insert_line; a column shift moves every column left by
    // one and fills column 7. Alternating the direction every 8 shifts turns
    // the lines inserted in one direction into lines read in the other, so a
    // single array holds both the group being filled and the group being
    // emptied.
    //
    // row_shift is always the inverse of column_shift and comes from a flop of
    // its own. Each select is written as an inverted AND-OR of inverted
    // inputs, which is a plain mux for one-hot selects and maps to one AOI22
    // on the QN outputs of the flops.
    wire [64*WIDTH-1:0] cells;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            for (column = 0; column < 8; column = column + 1) begin : g_column
                wire [WIDTH-1:0] from_below;
                wire [WIDTH-1:0] from_right;
                reg  [WIDTH-1:0] element;

                // Select the neighbours
                if (row == 7) begin : g_bottom
                    assign from_below = insert_line[column*WIDTH +: WIDTH];
                end else begin : g_inner_row
                    assign from_below = cells[((row+1)*8+column)*WIDTH +: WIDTH];
                end
                if (column == 7) begin : g_right
                    assign from_right = insert_line[row*WIDTH +: WIDTH];
                end else begin : g_inner_column
                    assign from_right = cells[(row*8+column+1)*WIDTH +: WIDTH];
                end

                // Shift the element
                always @(posedge clk) begin
                    if (shift) begin
                        element <= ~((~from_right & {WIDTH{column_shift}}) | (~from_below & {WIDTH{row_shift}}));
                    end
                end

                assign cells[(row*8+column)*WIDTH +: WIDTH] = element;
            end
        end
    endgenerate

    // Read row 0 or column 0
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_front
            wire [WIDTH-1:0] column_front = cells[(index*8)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] row_front = cells[index*WIDTH +: WIDTH];
            assign front_line[index*WIDTH +: WIDTH] = ~((~column_front & {WIDTH{column_shift}}) | (~row_front & {WIDTH{row_shift}}));
        end
    endgenerate

endmodule
