// Hard-decision syndrome

module btc_hard_syndrome (
    input  wire [63:0] hard,
    output reg  [5:0]  syndrome_one,
    output reg  [5:0]  syndrome_three,
    output wire        parity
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

    function automatic [5:0] position_label(input integer position);
        reg [5:0] power;
        integer step;
        begin
            power = 6'd1;
            for (step = 0; step < 62 - position; step = step + 1) begin
                power = {power[4:0], 1'b0} ^ (power[5] ? 6'b00_0011 : 6'b00_0000);
            end
            position_label = (position == 63) ? 6'd0 : power;
        end
    endfunction

    function automatic [12*63-1:0] column_table(input integer unused);
        integer position;
        reg [5:0] label;
        begin
            column_table = {12*63{1'b0}};
            for (position = 0; position < 63; position = position + 1) begin
                label = position_label(position);
                column_table[12*position +: 12] = {gf_multiply(gf_multiply(label, label), label), label};
            end
        end
    endfunction

    localparam [12*63-1:0] COLUMNS = column_table(0);

    // Sum the columns of the set hard decisions
    integer position;
    always @(*) begin
        syndrome_one = 6'd0;
        syndrome_three = 6'd0;
        for (position = 0; position < 63; position = position + 1) begin
            syndrome_one = syndrome_one ^ ({6{hard[position]}} & COLUMNS[12*position +: 6]);
            syndrome_three = syndrome_three ^ ({6{hard[position]}} & COLUMNS[12*position+6 +: 6]);
        end
    end

    assign parity = ^hard;

endmodule
