// Extrinsic scaling thresholds

module btc_alpha_thresholds (
    input  wire [7:0]  alpha,
    output wire [55:0] threshold,
    output wire [6:0]  exact
);

    // E' >= k exactly when alpha * |w| >= 128 * k - 64 for w >= 0, and
    // E' <= -k exactly when alpha * |w| > 128 * k - 64 for w < 0. Threshold k
    // is the least |w| of the first case, capped at 128, and exact marks a
    // step that divides evenly, where the second case needs one more.
    function automatic [62:0] threshold_entry(input integer scale);
        integer step;
        integer bound;
        integer ceiling;
        begin
            threshold_entry = 63'd0;
            for (step = 1; step <= 7; step = step + 1) begin
                bound = 128 * step - 64;
                if (scale == 0) begin
                    ceiling = 128;
                end else begin
                    ceiling = (bound + scale - 1) / scale;
                end
                if (ceiling > 128) begin
                    ceiling = 128;
                end
                threshold_entry[8*(step-1) +: 8] = ceiling[7:0];
                if (scale != 0 && ceiling < 128 && bound % scale == 0) begin
                    threshold_entry[56+step-1] = 1'b1;
                end
            end
        end
    endfunction

    function automatic [63*256-1:0] threshold_table(input integer unused);
        integer scale;
        begin
            threshold_table = 0;
            for (scale = 0; scale < 256; scale = scale + 1) begin
                threshold_table[63*scale +: 63] = threshold_entry(scale);
            end
        end
    endfunction

    localparam [63*256-1:0] TABLE = threshold_table(0);

    // Select the entry with a one-hot decode, so that synthesis keeps the
    // table behind the register that holds alpha
    wire [255:0] line = 256'd1 << alpha;
    reg  [62:0]  entry;
    integer scale;
    always @(*) begin
        entry = 63'd0;
        for (scale = 0; scale < 256; scale = scale + 1) begin
            entry = entry | ({63{line[scale]}} & TABLE[63*scale +: 63]);
        end
    end

    assign threshold = entry[55:0];
    assign exact = entry[62:56];

endmodule
