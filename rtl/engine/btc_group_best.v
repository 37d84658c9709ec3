// Best candidate of a pattern group

module btc_group_best #(
    parameter PATTERNS_PER_CYCLE = 4
) (
    input  wire [7*PATTERNS_PER_CYCLE-1:0]                      metric,
    input  wire [PATTERNS_PER_CYCLE*PATTERNS_PER_CYCLE-1:0]     beats,
    input  wire [4*PATTERNS_PER_CYCLE*PATTERNS_PER_CYCLE-1:0]   same_label,
    input  wire [5*PATTERNS_PER_CYCLE-1:0]                      flips,
    input  wire [22*PATTERNS_PER_CYCLE-1:0]                     locators,
    output reg  [82:0]                                          summary
);

    // Each pattern's locators are {reliability, event, label}, locator one
    // in the low half. Bit 4 * (P * k + l) + 2 * i + j of same_label is set
    // when locator i of pattern k and locator j of pattern l are events at
    // one position.
    localparam P = PATTERNS_PER_CYCLE;

    reg [P-1:0] winner;
    reg [P-1:0] mask;
    reg [P-1:0] pick;
    reg [6:0]   least;
    reg [4:0]   winner_flips;
    reg [21:0]  winner_locators;
    reg         covered;
    integer k;
    integer l;
    integer special;
    integer slot;
    integer other;

    always @(*) begin
        // Winner, the lowest pattern among equal least metrics
        for (k = 0; k < P; k = k + 1) begin
            winner[k] = 1'b1;
            for (l = 0; l < P; l = l + 1) begin
                if (l != k) begin
                    winner[k] = winner[k] & beats[P*k+l];
                end
            end
        end

        summary = 83'd0;
        winner_flips = 5'd0;
        winner_locators = 22'd0;
        for (k = 0; k < P; k = k + 1) begin
            summary[6:0] = summary[6:0] | ({7{winner[k]}} & metric[7*k +: 7]);
            winner_flips = winner_flips | ({5{winner[k]}} & flips[5*k +: 5]);
            winner_locators = winner_locators | ({22{winner[k]}} & locators[22*k +: 22]);
        end
        summary[11:7] = winner_flips;
        summary[33:12] = winner_locators;

        // Least metric with the other value at each flip position
        for (special = 0; special < 5; special = special + 1) begin
            for (k = 0; k < P; k = k + 1) begin
                mask[k] = (metric[7*k +: 7] != 7'd127) && flips[5*k+special] != winner_flips[special];
            end
            least = 7'd127;
            for (k = 0; k < P; k = k + 1) begin
                pick[k] = mask[k];
                for (l = 0; l < P; l = l + 1) begin
                    if (l != k) begin
                        pick[k] = pick[k] & (!mask[l] | beats[P*k+l]);
                    end
                end
            end
            for (k = 0; k < P; k = k + 1) begin
                least = least & ({7{!pick[k]}} | metric[7*k +: 7]);
            end
            summary[34+7*special +: 7] = least;
        end

        // Least metric without the winner's locator
        for (slot = 0; slot < 2; slot = slot + 1) begin
            for (k = 0; k < P; k = k + 1) begin
                covered = 1'b0;
                for (other = 0; other < P; other = other + 1) begin
                    if (other != k) begin
                        covered = covered | (winner[other] & (same_label[4*(P*other+k)+2*slot] | same_label[4*(P*other+k)+2*slot+1]));
                    end
                end
                mask[k] = (metric[7*k +: 7] != 7'd127) && !winner[k] && !covered;
            end
            least = 7'd127;
            for (k = 0; k < P; k = k + 1) begin
                pick[k] = mask[k];
                for (l = 0; l < P; l = l + 1) begin
                    if (l != k) begin
                        pick[k] = pick[k] & (!mask[l] | beats[P*k+l]);
                    end
                end
            end
            for (k = 0; k < P; k = k + 1) begin
                least = least & ({7{!pick[k]}} | metric[7*k +: 7]);
            end
            summary[69+7*slot +: 7] = least;
        end
    end

endmodule
