// Soft-in soft-out codeword decoder

module btc_siso #(
    parameter PATTERNS_PER_CYCLE = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [319:0] in_value,
    input  wire         in_code,
    input  wire [7:0]   in_alpha,
    input  wire [6:0]   in_beta,
    output wire         out_valid,
    output wire [255:0] out_extrinsic,
    output wire [63:0]  out_decision
);

    // A codeword takes CYCLES cycles of pattern decoding, and each stage
    // runs at a fixed offset from the cycle in which the codeword is taken
    localparam P = PATTERNS_PER_CYCLE;
    localparam CYCLES = (16 + P - 1) / P;
    localparam OUTPUT_GROUPS = (CYCLES >= 4) ? 4 : 2;
    localparam SYNDROME_STEP = 4;
    localparam DECODE_STEP = 5;
    localparam METRIC_STEP = 6;
    localparam SHADOW_STEP = 8 + CYCLES;
    localparam FIRST_OUTPUT_STEP = 9 + CYCLES;
    localparam SECOND_OUTPUT_STEP = 10 + CYCLES;
    localparam DONE_STEP = SECOND_OUTPUT_STEP + OUTPUT_GROUPS;
    localparam TOKENS = DONE_STEP + 1;

    // Offset tokens, token n set n cycles after a codeword is taken
    wire              take = in_valid & in_ready;
    reg  [TOKENS-1:1] token_line;
    wire [TOKENS-1:0] token = {token_line, take};

    always @(posedge clk) begin
        if (!rst_n) begin
            token_line <= {TOKENS-1{1'b0}};
        end else begin
            token_line <= {token_line[TOKENS-2:1], take};
        end
    end

    assign in_ready = rst_n & ~|token_line[CYCLES-1:1];
    assign out_valid = token[DONE_STEP];

    function automatic [2:0] group_of(input [3:0] window);
        integer index;
        begin
            group_of = 3'd0;
            for (index = 0; index < 4; index = index + 1) begin
                if (window[index]) begin
                    group_of = index[2:0];
                end
            end
        end
    endfunction

    // Input register: hard decisions and reliabilities sorted in pairs
    reg [63:0]  hard;
    reg [127:0] pair_first;
    reg [127:0] pair_second;
    reg [31:0]  pair_swap;
    reg         code;
    reg [7:0]   alpha;
    reg [6:0]   beta;

    wire [63:0]  input_hard;
    wire [255:0] input_reliability;
    wire [127:0] input_first;
    wire [127:0] input_second;
    wire [31:0]  input_swap;

    genvar position;
    generate
        for (position = 0; position < 64; position = position + 1) begin : g_input
            wire [4:0] sample = in_value[5*position +: 5];
            assign input_hard[position] = sample[4];
            assign input_reliability[4*position +: 4] = sample[4] ? 4'd0 - sample[3:0] : sample[3:0];
        end
        for (position = 0; position < 32; position = position + 1) begin : g_pair
            wire [3:0] even = input_reliability[8*position +: 4];
            wire [3:0] odd = input_reliability[8*position+4 +: 4];
            assign input_swap[position] = odd < even;
            assign input_first[4*position +: 4] = input_swap[position] ? odd : even;
            assign input_second[4*position +: 4] = input_swap[position] ? even : odd;
        end
    endgenerate

    // Reset loads zero through each enable, so the banks can be clock gated
    wire input_load = !rst_n | take;
    always @(posedge clk) begin
        if (input_load) begin
            hard <= rst_n ? input_hard : 64'd0;
            pair_first <= rst_n ? input_first : 128'd0;
            pair_second <= rst_n ? input_second : 128'd0;
            pair_swap <= rst_n ? input_swap : 32'd0;
            code <= rst_n & in_code;
            alpha <= rst_n ? in_alpha : 8'd0;
            beta <= rst_n ? in_beta : 7'd0;
        end
    end

    // Least reliable positions, ready in the syndrome step
    wire [63:0] least;
    btc_least_reliable u_least (
        .clk          (clk),
        .rst_n        (rst_n),
        .chunk_first  (token[1]),
        .chunk_second (token[2]),
        .chunk_third  (token[3]),
        .pair_first   (pair_first),
        .pair_second  (pair_second),
        .pair_swap    (pair_swap),
        .least        (least)
    );

    wire [23:0] found_label;
    wire [23:0] found_cube;
    wire [15:0] found_reliability;
    genvar rank;
    generate
        for (rank = 0; rank < 4; rank = rank + 1) begin : g_rank
            assign found_reliability[4*rank +: 4] = least[16*rank+12 +: 4];
            assign found_label[6*rank +: 6] = least[16*rank+6 +: 6];
            assign found_cube[6*rank +: 6] = least[16*rank +: 6];
        end
    endgenerate

    reg [23:0] least_label;
    reg [23:0] least_cube;
    reg [15:0] least_reliability;
    wire least_load = !rst_n | token[SYNDROME_STEP];
    always @(posedge clk) begin
        if (least_load) begin
            least_label <= rst_n ? found_label : 24'd0;
            least_cube <= rst_n ? found_cube : 24'd0;
            least_reliability <= rst_n ? found_reliability : 16'd0;
        end
    end

    // Hard-decision syndrome
    wire [5:0] hard_one;
    wire [5:0] hard_three;
    wire       hard_parity;
    btc_hard_syndrome u_hard (
        .hard           (hard),
        .syndrome_one   (hard_one),
        .syndrome_three (hard_three),
        .parity         (hard_parity)
    );

    wire [12:0] syndrome_held;
    btc_siso_hold #(
        .WIDTH        (13),
        .SOURCE_FIRST (1),
        .FINAL        (SYNDROME_STEP - 1),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_syndrome_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source ({hard_parity, hard_three, hard_one}),
        .held   (syndrome_held)
    );

    // Pattern syndromes, the first group straight from the search
    wire       syndrome_step = |token[SYNDROME_STEP +: CYCLES];
    wire [2:0] syndrome_group = group_of(token[SYNDROME_STEP +: CYCLES]);
    wire       syndrome_direct = token[SYNDROME_STEP];

    wire [12*P-1:0] pattern_syndrome;
    wire [P-1:0]    pattern_valid;
    btc_pattern_syndrome #(
        .PATTERNS_PER_CYCLE (P)
    ) u_patterns (
        .group            (syndrome_group),
        .least_label      (syndrome_direct ? found_label : least_label),
        .least_cube       (syndrome_direct ? found_cube : least_cube),
        .syndrome_one     (syndrome_held[5:0]),
        .syndrome_three   (syndrome_held[11:6]),
        .pattern_syndrome (pattern_syndrome),
        .pattern_valid    (pattern_valid)
    );

    reg            decode_step;
    reg [2:0]      decode_group;
    reg [12*P-1:0] decode_syndrome;
    reg [P-1:0]    decode_valid;
    wire decode_load = !rst_n | syndrome_step;
    always @(posedge clk) begin
        decode_step <= rst_n & syndrome_step;
        if (decode_load) begin
            decode_group <= rst_n ? syndrome_group : 3'd0;
            decode_syndrome <= rst_n ? pattern_syndrome : {12*P{1'b0}};
            decode_valid <= rst_n ? pattern_valid : {P{1'b0}};
        end
    end

    // Algebraic decoding
    wire decode_code;
    btc_siso_hold #(
        .WIDTH        (1),
        .SOURCE_FIRST (1),
        .FINAL        (DECODE_STEP - 1),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_code_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source (code),
        .held   (decode_code)
    );

    wire           metric_load = !rst_n | decode_step;
    reg            metric_step;
    reg [2:0]      metric_group;
    reg [4*P-1:0]  metric_pattern;
    reg [P-1:0]    metric_candidate;
    reg [12*P-1:0] metric_locator;
    reg [2*P-1:0]  metric_count;
    reg [6*P-1:0]  metric_base;
    reg [P-1:0]    metric_flip_parity;

    genvar slot;
    generate
        for (slot = 0; slot < P; slot = slot + 1) begin : g_decode
            wire [5:0] locator_one;
            wire [5:0] locator_two;
            wire [1:0] error_count;
            wire       failure;

            btc_bch_decoder u_decoder (
                .syndrome_one   (decode_syndrome[12*slot +: 6]),
                .syndrome_three (decode_syndrome[12*slot+6 +: 6]),
                .single_error   (decode_code),
                .locator_one    (locator_one),
                .locator_two    (locator_two),
                .error_count    (error_count),
                .failure        (failure)
            );

            // Reliability sum and parity of the flipped positions below 63
            wire [5:0] pattern_wide = decode_group * P + slot;
            wire [3:0] pattern = pattern_wide[3:0];
            reg  [5:0] base;
            reg        flip_parity;
            integer flip;
            always @(*) begin
                base = 6'd0;
                flip_parity = 1'b0;
                for (flip = 0; flip < 4; flip = flip + 1) begin
                    if (pattern[flip] && least_label[6*flip +: 6] != 6'd0) begin
                        base = base + {2'b00, least_reliability[4*flip +: 4]};
                        flip_parity = !flip_parity;
                    end
                end
            end

            always @(posedge clk) begin
                if (metric_load) begin
                    metric_pattern[4*slot +: 4] <= rst_n ? pattern : 4'd0;
                    metric_candidate[slot] <= rst_n & decode_valid[slot] & !failure;
                    metric_locator[12*slot +: 12] <= rst_n ? {locator_two, locator_one} : 12'd0;
                    metric_count[2*slot +: 2] <= rst_n ? error_count : 2'd0;
                    metric_base[6*slot +: 6] <= rst_n ? base : 6'd0;
                    metric_flip_parity[slot] <= rst_n & flip_parity;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        metric_step <= rst_n & decode_step;
        if (metric_load) begin
            metric_group <= rst_n ? decode_group : 3'd0;
        end
    end

    // Candidate metrics, with the reliabilities back in position order
    wire [255:0] reliability;
    generate
        for (position = 0; position < 32; position = position + 1) begin : g_order
            assign reliability[8*position +: 4] = pair_swap[position] ? pair_second[4*position +: 4] : pair_first[4*position +: 4];
            assign reliability[8*position+4 +: 4] = pair_swap[position] ? pair_first[4*position +: 4] : pair_second[4*position +: 4];
        end
    endgenerate

    wire [255:0] lookup_reliability;
    btc_siso_hold #(
        .WIDTH        (256),
        .SOURCE_FIRST (1),
        .FINAL        (METRIC_STEP - 1),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_reliability_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source (reliability),
        .held   (lookup_reliability)
    );

    wire [40:0] metric_least;
    btc_siso_hold #(
        .WIDTH        (41),
        .SOURCE_FIRST (SYNDROME_STEP + 1),
        .FINAL        (METRIC_STEP - 1),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_least_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source ({syndrome_held[12], least_reliability, least_label}),
        .held   (metric_least)
    );

    wire           compare_load = !rst_n | metric_step;
    reg            compare_step;
    reg [2:0]      compare_group;
    reg [P-1:0]    compare_candidate;
    reg [7*P-1:0]  compare_value_one;
    reg [7*P-1:0]  compare_value_two;
    reg [6*P-1:0]  compare_term_one;
    reg [2*P-1:0]  compare_events;
    reg [5*P-1:0]  compare_flips;
    reg [12*P-1:0] compare_labels;
    reg [8*P-1:0]  compare_reliabilities;

    generate
        for (slot = 0; slot < P; slot = slot + 1) begin : g_metric
            wire [6:0] value_one;
            wire [6:0] value_two;
            wire [5:0] term_one;
            wire       event_one;
            wire       event_two;
            wire [4:0] flips;
            wire [3:0] reliability_one;
            wire [3:0] reliability_two;

            btc_candidate_metric u_metric (
                .reliability     (lookup_reliability),
                .pattern         (metric_pattern[4*slot +: 4]),
                .candidate       (metric_candidate[slot]),
                .locator_one     (metric_locator[12*slot +: 6]),
                .locator_two     (metric_locator[12*slot+6 +: 6]),
                .error_count     (metric_count[2*slot +: 2]),
                .base            (metric_base[6*slot +: 6]),
                .flip_parity     (metric_flip_parity[slot]),
                .hard_parity     (metric_least[40]),
                .least_label     (metric_least[23:0]),
                .value_one       (value_one),
                .value_two       (value_two),
                .term_one        (term_one),
                .event_one       (event_one),
                .event_two       (event_two),
                .flips           (flips),
                .reliability_one (reliability_one),
                .reliability_two (reliability_two)
            );

            always @(posedge clk) begin
                if (compare_load) begin
                    compare_candidate[slot] <= rst_n & metric_candidate[slot];
                    compare_value_one[7*slot +: 7] <= rst_n ? value_one : 7'd0;
                    compare_value_two[7*slot +: 7] <= rst_n ? value_two : 7'd0;
                    compare_term_one[6*slot +: 6] <= rst_n ? term_one : 6'd0;
                    compare_events[2*slot +: 2] <= rst_n ? {event_two, event_one} : 2'd0;
                    compare_flips[5*slot +: 5] <= rst_n ? flips : 5'd0;
                    compare_labels[12*slot +: 12] <= rst_n ? metric_locator[12*slot +: 12] : 12'd0;
                    compare_reliabilities[8*slot +: 8] <= rst_n ? {reliability_two, reliability_one} : 8'd0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        compare_step <= rst_n & metric_step;
        if (compare_load) begin
            compare_group <= rst_n ? metric_group : 3'd0;
        end
    end

    // Decision, competitors and per-position minima
    wire            event_step;
    wire            event_first;
    wire [2*P-1:0]  event_valid;
    wire [12*P-1:0] event_label;
    wire [14*P-1:0] event_value;
    wire [82:0]     final_summary;

    btc_competitor #(
        .PATTERNS_PER_CYCLE (P),
        .GROUPS             (CYCLES)
    ) u_competitor (
        .clk             (clk),
        .rst_n           (rst_n),
        .candidate_step  (compare_step),
        .candidate_group (compare_group),
        .candidate       (compare_candidate),
        .value_one       (compare_value_one),
        .value_two       (compare_value_two),
        .term_one        (compare_term_one),
        .events          (compare_events),
        .flips           (compare_flips),
        .labels          (compare_labels),
        .reliabilities   (compare_reliabilities),
        .event_step      (event_step),
        .event_first     (event_first),
        .event_valid     (event_valid),
        .event_label     (event_label),
        .event_value     (event_value),
        .final_summary   (final_summary)
    );

    wire [447:0] minima;
    btc_competitor_minima #(
        .PATTERNS_PER_CYCLE (P)
    ) u_minima (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_step  (event_step),
        .event_first (event_first),
        .event_valid (event_valid),
        .event_label (event_label),
        .event_value (event_value),
        .shadow_load (token[SHADOW_STEP]),
        .shadow      (minima)
    );

    // Soft output
    wire [63:0] output_hard;
    wire [14:0] output_scale;
    btc_siso_hold #(
        .WIDTH        (79),
        .SOURCE_FIRST (1),
        .FINAL        (SHADOW_STEP),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_output_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source ({alpha, beta, hard}),
        .held   ({output_scale, output_hard})
    );

    wire [43:0] output_least;
    btc_siso_hold #(
        .WIDTH        (44),
        .SOURCE_FIRST (METRIC_STEP),
        .FINAL        (SHADOW_STEP),
        .STEP         (CYCLES),
        .TOKENS       (TOKENS)
    ) u_output_least_hold (
        .clk    (clk),
        .rst_n  (rst_n),
        .token  (token),
        .source ({lookup_reliability[255:252], metric_least[39:0]}),
        .held   (output_least)
    );

    btc_soft_output #(
        .GROUPS (OUTPUT_GROUPS)
    ) u_output (
        .clk                (clk),
        .rst_n              (rst_n),
        .first_step         (|token[FIRST_OUTPUT_STEP +: OUTPUT_GROUPS]),
        .first_scale        (token[FIRST_OUTPUT_STEP]),
        .first_group        (group_of(token[FIRST_OUTPUT_STEP +: OUTPUT_GROUPS])),
        .second_step        (|token[SECOND_OUTPUT_STEP +: OUTPUT_GROUPS]),
        .second_group       (group_of(token[SECOND_OUTPUT_STEP +: OUTPUT_GROUPS])),
        .minima             (minima),
        .summary            (final_summary),
        .hard               (output_hard),
        .least_label        (output_least[23:0]),
        .least_reliability  (output_least[39:24]),
        .parity_reliability (output_least[43:40]),
        .alpha              (output_scale[14:7]),
        .beta               (output_scale[6:0]),
        .extrinsic          (out_extrinsic),
        .decision           (out_decision)
    );

endmodule
