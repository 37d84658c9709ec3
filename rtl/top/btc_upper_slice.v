// Level-3 and level-4 slicer

module btc_upper_slice (
    input  wire [7:0] stored,
    input  wire       level2_bit,
    output wire       level3_bit,
    output wire       level4_bit
);

    // Measure the sample from the lowest threshold
    // With y = {y[7:1], 0}, w = y - 16 * (b1 + 2 * b2) + 88 lies in -88..214,
    // and the thresholds are w = 0, 64 and 128.
    wire       level1_bit = stored[7];
    wire [9:0] sample = {{2{stored[6]}}, stored[6:0], 1'b0};
    wire [9:0] base = {4'd0, level2_bit, level1_bit, 4'd0};
    wire [9:0] measure = sample - base + 10'd88;
    wire       at_first = !measure[9];
    wire       at_second = at_first && (measure[8:6] != 3'd0);
    wire       at_third = at_first && (measure[8:7] != 2'd0);

    assign level3_bit = (at_first && !at_second) || at_third;
    assign level4_bit = at_second;

endmodule
