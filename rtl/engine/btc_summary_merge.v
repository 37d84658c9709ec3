// Candidate summary merge

module btc_summary_merge (
    input  wire [82:0] earlier,
    input  wire [82:0] later,
    output wire [82:0] merged
);

    // Summary fields: metric [6:0], flips of q0 to q3 and position 63
    // [11:7], locator one label, valid and reliability [22:12], locator two
    // [33:23], competitors of the five flip positions [68:34] and of the
    // two locators [82:69]. A metric of 127 means none.
    wire later_wins = later[6:0] < earlier[6:0];

    // Both outcomes are formed in parallel and the metric comparison picks
    // one, which keeps the running merge within one cycle
    wire [48:0] earlier_competitors;
    wire [48:0] later_competitors;

    btc_summary_competitors u_earlier_wins (
        .winner      (earlier),
        .loser       (later),
        .competitors (earlier_competitors)
    );

    btc_summary_competitors u_later_wins (
        .winner      (later),
        .loser       (earlier),
        .competitors (later_competitors)
    );

    assign merged[33:0] = later_wins ? later[33:0] : earlier[33:0];
    assign merged[82:34] = later_wins ? later_competitors : earlier_competitors;

endmodule
