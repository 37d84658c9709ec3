// Level-1 soft value

module btc_level1_soft (
    input  wire [7:0] sample,
    output wire [3:0] value
);

    // Offset the sample to 0..255
    // Level-1 boundaries then fall on the multiples of 16 from 16 to 240.
    wire [3:0] region = {~sample[7], sample[6:4]};
    wire [3:0] offset = sample[3:0];
    wire       bit_one = sample[4];
    wire [3:0] to_upper = 4'd0 - offset;

    // Limit the distance to the nearest boundary
    reg [2:0] magnitude;

    always @(*) begin
        if (region == 4'd0) begin
            magnitude = (offset <= 4'd9) ? 3'd7 : to_upper[2:0];
        end else if (region == 4'd15) begin
            magnitude = (offset >= 4'd7) ? 3'd7 : offset[2:0];
        end else if (offset <= 4'd7) begin
            magnitude = offset[2:0];
        end else if (offset <= 4'd9) begin
            magnitude = 3'd7;
        end else begin
            magnitude = to_upper[2:0];
        end
    end

    // Sign by the nearest point's b1
    assign value = bit_one ? 4'd0 - {1'b0, magnitude} : {1'b0, magnitude};

endmodule
