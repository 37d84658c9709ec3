// Decision and competitor metrics

module btc_competitor #(
    parameter PATTERNS_PER_CYCLE = 4,
    parameter GROUPS             = 4
) (
    input  wire                                                 clk,
    input  wire                                                 rst_n,
    input  wire                                                 candidate_step,
    input  wire [2:0]                                           candidate_group,
    input  wire [PATTERNS_PER_CYCLE-1:0]                        candidate,
    input  wire [7*PATTERNS_PER_CYCLE-1:0]                      value_one,
    input  wire [7*PATTERNS_PER_CYCLE-1:0]                      value_two,
    input  wire [6*PATTERNS_PER_CYCLE-1:0]                      term_one,
    input  wire [2*PATTERNS_PER_CYCLE-1:0]                      events,
    input  wire [5*PATTERNS_PER_CYCLE-1:0]                      flips,
    input  wire [12*PATTERNS_PER_CYCLE-1:0]                     labels,
    input  wire [8*PATTERNS_PER_CYCLE-1:0]                      reliabilities,
    output reg                                                  event_step,
    output reg                                                  event_first,
    output reg  [2*PATTERNS_PER_CYCLE-1:0]                      event_valid,
    output wire [12*PATTERNS_PER_CYCLE-1:0]                     event_label,
    output reg  [14*PATTERNS_PER_CYCLE-1:0]                     event_value,
    output reg  [82:0]                                          final_summary
);

    localparam P = PATTERNS_PER_CYCLE;

    // Metric and order of the group's candidates
    reg [7*P-1:0] metric;
    reg [P*P-1:0] beats;
    integer k;
    integer l;
    integer i;
    integer j;

    always @(*) begin
        for (k = 0; k < P; k = k + 1) begin
            metric[7*k +: 7] = candidate[k] ? value_one[7*k +: 7] + {term_one[6*k+5], term_one[6*k +: 6]} : 7'd127;
        end
        for (k = 0; k < P; k = k + 1) begin
            for (l = 0; l < P; l = l + 1) begin
                if (k < l) begin
                    beats[P*k+l] = metric[7*k +: 7] <= metric[7*l +: 7];
                end else begin
                    beats[P*k+l] = metric[7*k +: 7] < metric[7*l +: 7];
                end
            end
        end
    end

    // Events of different patterns at one position
    reg [4*P*P-1:0] same_label;
    reg [2*P-1:0]   suppress;
    always @(*) begin
        for (k = 0; k < P; k = k + 1) begin
            for (l = 0; l < P; l = l + 1) begin
                for (i = 0; i < 2; i = i + 1) begin
                    for (j = 0; j < 2; j = j + 1) begin
                        same_label[4*(P*k+l)+2*i+j] = (k != l) && events[2*k+i] && events[2*l+j] && labels[12*k+6*i +: 6] == labels[12*l+6*j +: 6];
                    end
                end
            end
        end

        // Keep only the better pattern's event at a shared position, since
        // both carry the same reliability there
        for (k = 0; k < P; k = k + 1) begin
            for (i = 0; i < 2; i = i + 1) begin
                suppress[2*k+i] = 1'b0;
                for (l = 0; l < P; l = l + 1) begin
                    if (l != k) begin
                        suppress[2*k+i] = suppress[2*k+i] | (beats[P*l+k] & (same_label[4*(P*k+l)+2*i] | same_label[4*(P*k+l)+2*i+1]));
                    end
                end
            end
        end
    end

    // Stage registers
    reg [7*P-1:0]   stage_metric;
    reg [P*P-1:0]   stage_beats;
    reg [4*P*P-1:0] stage_same;
    reg [5*P-1:0]   stage_flips;
    reg [22*P-1:0]  stage_locators;
    reg [12*P-1:0]  stage_labels;
    reg             stage_last;

    wire [22*P-1:0] locators;
    genvar slot;
    generate
        for (slot = 0; slot < P; slot = slot + 1) begin : g_locators
            assign locators[22*slot +: 11] = {reliabilities[8*slot +: 4], events[2*slot], labels[12*slot +: 6]};
            assign locators[22*slot+11 +: 11] = {reliabilities[8*slot+4 +: 4], events[2*slot+1], labels[12*slot+6 +: 6]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            event_step <= 1'b0;
            event_first <= 1'b0;
            stage_last <= 1'b0;
            event_valid <= {2*P{1'b0}};
        end else begin
            event_step <= candidate_step;
            event_first <= candidate_group == 3'd0;
            stage_last <= candidate_group == GROUPS - 1;
            event_valid <= candidate_step ? events & ~suppress : {2*P{1'b0}};
        end
    end

    // Reset loads through the enables, so the banks can be clock gated
    wire stage_load = !rst_n | candidate_step;
    reg [14*P-1:0] values;
    always @(*) begin
        for (k = 0; k < P; k = k + 1) begin
            values[14*k +: 7] = value_one[7*k +: 7];
            values[14*k+7 +: 7] = value_two[7*k +: 7];
        end
    end

    always @(posedge clk) begin
        if (stage_load) begin
            stage_metric <= rst_n ? metric : {7*P{1'b0}};
            stage_beats <= rst_n ? beats : {P*P{1'b0}};
            stage_same <= rst_n ? same_label : {4*P*P{1'b0}};
            stage_flips <= rst_n ? flips : {5*P{1'b0}};
            stage_locators <= rst_n ? locators : {22*P{1'b0}};
            stage_labels <= rst_n ? labels : {12*P{1'b0}};
            event_value <= rst_n ? values : {14*P{1'b0}};
        end
    end

    assign event_label = stage_labels;

    // Best of the group
    wire [82:0] group_summary;
    btc_group_best #(
        .PATTERNS_PER_CYCLE (P)
    ) u_group (
        .metric     (stage_metric),
        .beats      (stage_beats),
        .same_label (stage_same),
        .flips      (stage_flips),
        .locators   (stage_locators),
        .summary    (group_summary)
    );

    reg [82:0] group_best;
    reg        group_step;
    reg        group_first;
    reg        group_last;
    always @(posedge clk) begin
        if (!rst_n) begin
            group_step <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
        end else begin
            group_step <= event_step;
            group_first <= event_first;
            group_last <= stage_last;
        end
    end

    wire group_load = !rst_n | event_step;
    always @(posedge clk) begin
        if (group_load) begin
            group_best <= rst_n ? group_summary : 83'd0;
        end
    end

    // Running best over the groups, earlier patterns winning ties
    reg  [82:0] running;
    wire [82:0] merged;
    btc_summary_merge u_merge (
        .earlier (running),
        .later   (group_best),
        .merged  (merged)
    );

    wire [82:0] next_running = group_first ? group_best : merged;

    wire running_load = !rst_n | group_step;
    wire final_load = !rst_n | (group_step & group_last);
    always @(posedge clk) begin
        if (running_load) begin
            running <= rst_n ? next_running : 83'd0;
        end
        if (final_load) begin
            final_summary <= rst_n ? next_running : 83'd0;
        end
    end

endmodule
