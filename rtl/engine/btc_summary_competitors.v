// Competitors of a merged summary

module btc_summary_competitors (
    input  wire [82:0] winner,
    input  wire [82:0] loser,
    output wire [48:0] competitors
);

    wire [6:0] loser_metric = loser[6:0];

    // Competitors at the flip positions
    genvar special;
    generate
        for (special = 0; special < 5; special = special + 1) begin : g_special
            wire [6:0] own = winner[34+7*special +: 7];
            wire [6:0] other = (loser[7+special] != winner[7+special]) ? loser_metric : loser[34+7*special +: 7];
            assign competitors[7*special +: 7] = (other < own) ? other : own;
        end
    endgenerate

    // Competitors at the winner's locators
    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_locator
            wire [5:0] label = winner[12+11*slot +: 6];
            wire       match_one = loser[18] && loser[17:12] == label;
            wire       match_two = loser[29] && loser[28:23] == label;
            wire [6:0] own = winner[69+7*slot +: 7];
            wire [6:0] other = match_one ? loser[69 +: 7] : (match_two ? loser[76 +: 7] : loser_metric);
            assign competitors[35+7*slot +: 7] = (other < own) ? other : own;
        end
    endgenerate

endmodule
