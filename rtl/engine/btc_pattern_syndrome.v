// Test pattern syndromes

module btc_pattern_syndrome #(
    parameter PATTERNS_PER_CYCLE = 4
) (
    input  wire [2:0]                       group,
    input  wire [23:0]                      least_label,
    input  wire [23:0]                      least_cube,
    input  wire [5:0]                       syndrome_one,
    input  wire [5:0]                       syndrome_three,
    output reg  [12*PATTERNS_PER_CYCLE-1:0] pattern_syndrome,
    output reg  [PATTERNS_PER_CYCLE-1:0]    pattern_valid
);

    reg [5:0] pattern;
    reg [5:0] first;
    integer slot;
    integer flip;

    // Add the columns of the flipped least reliable positions
    always @(*) begin
        for (slot = 0; slot < PATTERNS_PER_CYCLE; slot = slot + 1) begin
            first = group * PATTERNS_PER_CYCLE[5:0];
            pattern = first + slot[5:0];
            pattern_valid[slot] = pattern < 6'd16;
            pattern_syndrome[12*slot +: 6] = syndrome_one;
            pattern_syndrome[12*slot+6 +: 6] = syndrome_three;
            for (flip = 0; flip < 4; flip = flip + 1) begin
                pattern_syndrome[12*slot +: 6] = pattern_syndrome[12*slot +: 6] ^ ({6{pattern[flip]}} & least_label[6*flip +: 6]);
                pattern_syndrome[12*slot+6 +: 6] = pattern_syndrome[12*slot+6 +: 6] ^ ({6{pattern[flip]}} & least_cube[6*flip +: 6]);
            end
        end
    end

endmodule
