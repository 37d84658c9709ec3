// GF(64) cube

module btc_gf64_cube (
    input  wire [5:0] value,
    output wire [5:0] cube
);

    function automatic [5:0] gf_multiply(input [5:0] left, input [5:0] right);
        reg [10:0] product;
        integer bit_index;
        begin
            product = 11'd0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                if (right[bit_index]) begin
                    product = product ^ ({5'd0, left} << bit_index);
                end
            end
            for (bit_index = 10; bit_index >= 6; bit_index = bit_index - 1) begin
                if (product[bit_index]) begin
                    product = product ^ (11'b000_0100_0011 << (bit_index - 6));
                end
            end
            gf_multiply = product[5:0];
        end
    endfunction

    function automatic [6*64-1:0] cube_table(input integer unused);
        integer element;
        reg [5:0] square;
        begin
            cube_table = {6*64{1'b0}};
            for (element = 0; element < 64; element = element + 1) begin
                square = gf_multiply(element[5:0], element[5:0]);
                cube_table[6*element +: 6] = gf_multiply(square, element[5:0]);
            end
        end
    endfunction

    localparam [6*64-1:0] CUBES = cube_table(0);

    // Select the entry with a one-hot decode. An indexed constant would be
    // taken for a ROM, and synthesis would move the ROM ahead of the
    // register that feeds it.
    wire [63:0] line = 64'd1 << value;
    reg  [5:0]  selected;
    integer element;
    always @(*) begin
        selected = 6'd0;
        for (element = 0; element < 64; element = element + 1) begin
            selected = selected | ({6{line[element]}} & CUBES[6*element +: 6]);
        end
    end

    assign cube = selected;

endmodule
