// Candidate metric terms

module btc_candidate_metric (
    input  wire [255:0] reliability,
    input  wire [3:0]   pattern,
    input  wire         candidate,
    input  wire [5:0]   locator_one,
    input  wire [5:0]   locator_two,
    input  wire [1:0]   error_count,
    input  wire [5:0]   base,
    input  wire         flip_parity,
    input  wire         hard_parity,
    input  wire [23:0]  least_label,
    output wire [6:0]   value_one,
    output wire [6:0]   value_two,
    output wire [5:0]   term_one,
    output wire         event_one,
    output wire         event_two,
    output reg  [4:0]   flips,
    output wire [3:0]   reliability_one,
    output wire [3:0]   reliability_two
);

    // Look up both locators and position 63
    btc_reliability_lookup u_lookup_one (
        .reliability (reliability),
        .locator     (locator_one),
        .value       (reliability_one)
    );

    btc_reliability_lookup u_lookup_two (
        .reliability (reliability),
        .locator     (locator_two),
        .value       (reliability_two)
    );

    wire [3:0] parity_reliability = reliability[255:252];

    // Find locators on flipped or kept least reliable positions
    wire locator_one_used = error_count != 2'd0;
    wire locator_two_used = error_count == 2'd2;
    reg [3:0] least_one;
    reg [3:0] least_two;
    integer index;
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            least_one[index] = locator_one_used && locator_one == least_label[6*index +: 6];
            least_two[index] = locator_two_used && locator_two == least_label[6*index +: 6];
        end
    end

    wire in_least_one = |least_one;
    wire in_least_two = |least_two;
    wire unflip_one = |(least_one & pattern);
    wire unflip_two = |(least_two & pattern);

    // Position 63 differs when the parity of the corrections is odd
    wire parity_flip = hard_parity ^ flip_parity ^ (error_count == 2'd1);
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            flips[index] = (least_label[6*index +: 6] == 6'd0) ? parity_flip : pattern[index] ^ least_one[index] ^ least_two[index];
        end
        flips[4] = parity_flip;
    end

    // Signed term of each locator
    wire [5:0] magnitude_one = {2'b00, reliability_one};
    wire [5:0] magnitude_two = {2'b00, reliability_two};
    assign term_one = !locator_one_used ? 6'd0 : (unflip_one ? -magnitude_one : magnitude_one);
    wire [5:0] term_two = !locator_two_used ? 6'd0 : (unflip_two ? -magnitude_two : magnitude_two);

    // Metric without each locator
    wire [6:0] anchor = {1'b0, base} + (parity_flip ? {3'b000, parity_reliability} : 7'd0);
    assign value_one = anchor + {term_two[5], term_two};
    assign value_two = anchor + {term_one[5], term_one};

    assign event_one = candidate && locator_one_used && !in_least_one;
    assign event_two = candidate && locator_two_used && !in_least_two;

endmodule
