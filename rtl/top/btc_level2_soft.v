// Level-2 soft value

module btc_level2_soft (
    input  wire [7:0] sample,
    input  wire       level1_bit,
    output wire [3:0] value
);

    // Shift the sample so that the level-2 boundaries fall on 32 to 224
    // The result z = y - 16 * b1 + 136 lies in -8..263.
    wire [9:0] biased = {2'b00, ~sample[7], sample[6:0]};
    wire [9:0] shifted = level1_bit ? biased - 10'd8 : biased + 10'd8;
    wire       below = shifted[9];
    wire       above = !below && shifted[8];
    wire [2:0] region = shifted[7:5];
    wire [4:0] offset = shifted[4:0];

    // Distance to the nearest level-2 boundary
    reg [5:0] distance;
    reg       bit_one;

    always @(*) begin
        if (below) begin
            distance = 6'd32 - {1'b0, shifted[4:0]} + 6'd32;
            bit_one = 1'b0;
        end else if (above) begin
            distance = {1'b0, offset} + 6'd32;
            bit_one = 1'b1;
        end else if (region == 3'd0) begin
            distance = 6'd32 - {1'b0, offset};
            bit_one = 1'b0;
        end else if (region == 3'd7) begin
            distance = {1'b0, offset};
            bit_one = 1'b1;
        end else if (offset[4]) begin
            distance = 6'd32 - {1'b0, offset};
            bit_one = region[0];
        end else begin
            distance = {1'b0, offset};
            bit_one = region[0];
        end
    end

    // Halve and limit the distance, then sign it
    wire [2:0] magnitude = (distance >= 6'd14) ? 3'd7 : distance[3:1];

    assign value = bit_one ? 4'd0 - {1'b0, magnitude} : {1'b0, magnitude};

endmodule
