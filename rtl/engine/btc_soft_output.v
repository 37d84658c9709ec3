// Soft output and extrinsic scaling

module btc_soft_output #(
    parameter GROUPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         first_step,
    input  wire         first_scale,
    input  wire [2:0]   first_group,
    input  wire         second_step,
    input  wire [2:0]   second_group,
    input  wire [447:0] minima,
    input  wire [82:0]  summary,
    input  wire [63:0]  hard,
    input  wire [23:0]  least_label,
    input  wire [15:0]  least_reliability,
    input  wire [3:0]   parity_reliability,
    input  wire [7:0]   alpha,
    input  wire [6:0]   beta,
    output reg  [255:0] extrinsic,
    output reg  [63:0]  decision
);

    localparam UNITS = 64 / GROUPS;

    function automatic [5:0] position_label(input integer position);
        reg [5:0] power;
        integer step;
        begin
            power = 6'd1;
            for (step = 0; step < 62 - position; step = step + 1) begin
                power = {power[4:0], 1'b0} ^ (power[5] ? 6'b00_0011 : 6'b00_0000);
            end
            position_label = (position == 63) ? 6'd0 : power;
        end
    endfunction

    wire [6:0] best_metric = summary[6:0];
    wire       no_candidate = best_metric == 7'd127;

    // Difference to the decision metric at each special position. The flip
    // positions q0 to q3 and 63 come first, then the decision's locators,
    // which the decision always flips.
    wire [8*7-1:0] special_difference;
    wire [6:0]     special_none;
    wire [6:0]     special_flip;
    genvar special;
    generate
        for (special = 0; special < 7; special = special + 1) begin : g_special
            wire [6:0] competitor;
            wire [3:0] magnitude;
            wire       flipped;
            if (special < 5) begin : g_flip
                assign competitor = summary[34+7*special +: 7];
                assign flipped = summary[7+special];
                if (special < 4) begin : g_least
                    assign magnitude = least_reliability[4*special +: 4];
                end else begin : g_parity
                    assign magnitude = parity_reliability;
                end
            end else begin : g_locator
                assign competitor = summary[69+7*(special-5) +: 7];
                assign flipped = 1'b1;
                assign magnitude = summary[19+11*(special-5) +: 4];
            end
            wire [7:0] adjust = flipped ? {4'd0, magnitude} : -{4'd0, magnitude};
            assign special_difference[8*special +: 8] = {1'b0, competitor} + adjust - {1'b0, best_metric};
            assign special_none[special] = competitor == 7'd127;
            assign special_flip[special] = flipped;
        end
    endgenerate

    // Threshold of each scaled step for the codeword
    wire [55:0] threshold;
    wire [6:0]  exact;
    btc_alpha_thresholds u_thresholds (
        .alpha     (alpha),
        .threshold (threshold),
        .exact     (exact)
    );

    reg [55:0] scale_threshold;
    reg [6:0]  scale_exact;
    // Reset loads through the enables, so the banks can be clock gated
    wire scale_load = !rst_n | first_scale;
    always @(posedge clk) begin
        if (scale_load) begin
            scale_threshold <= rst_n ? threshold : 56'd0;
            scale_exact <= rst_n ? exact : 7'd0;
        end
    end

    // First step: soft value w of each position of the group
    wire stage_load = !rst_n | first_step;
    reg [7*UNITS-1:0] stage_magnitude;
    reg [UNITS-1:0]   stage_negative;
    reg [UNITS-1:0]   stage_zero;
    reg [UNITS-1:0]   stage_decision;

    genvar unit;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_unit
            reg [5:0] label;
            reg [6:0] least;
            reg       hard_bit;
            reg       is_parity;
            integer group;

            always @(*) begin
                label = 6'd0;
                least = 7'd127;
                hard_bit = 1'b0;
                is_parity = 1'b0;
                for (group = 0; group < GROUPS; group = group + 1) begin
                    if (first_group == group[2:0]) begin
                        label = position_label(group * UNITS + unit);
                        least = minima[7*(group*UNITS+unit) +: 7];
                        hard_bit = hard[group*UNITS+unit];
                        is_parity = group * UNITS + unit == 63;
                    end
                end
            end

            // Match the special positions
            wire [6:0] match;
            genvar index;
            for (index = 0; index < 4; index = index + 1) begin : g_least_match
                assign match[index] = !is_parity && least_label[6*index +: 6] == label;
            end
            assign match[4] = is_parity;
            assign match[5] = summary[18] && summary[17:12] == label;
            assign match[6] = summary[29] && summary[28:23] == label;

            reg [7:0] difference;
            reg       none;
            reg       flipped;
            integer choice;
            always @(*) begin
                difference = {1'b0, least} - {1'b0, best_metric};
                none = least == 7'd127;
                flipped = 1'b0;
                for (choice = 0; choice < 7; choice = choice + 1) begin
                    if (match[choice]) begin
                        difference = special_difference[8*choice +: 8];
                        none = special_none[choice];
                        flipped = special_flip[choice];
                    end
                end
            end

            wire       decided = hard_bit ^ (flipped & !no_candidate);
            wire [7:0] absolute = difference[7] ? -difference : difference;
            wire [6:0] magnitude = none ? beta : absolute[6:0];
            wire       negative = none ? decided : decided ^ difference[7];

            always @(posedge clk) begin
                if (stage_load) begin
                    stage_magnitude[7*unit +: 7] <= rst_n ? magnitude : 7'd0;
                    stage_negative[unit] <= rst_n & negative;
                    stage_zero[unit] <= rst_n & no_candidate;
                    stage_decision[unit] <= rst_n & decided;
                end
            end
        end
    endgenerate

    // Second step: count the thresholds that each |w| reaches
    reg [GROUPS-1:0] output_load;
    integer target;
    always @(*) begin
        for (target = 0; target < GROUPS; target = target + 1) begin
            output_load[target] = !rst_n | (second_step & second_group == target[2:0]);
        end
    end

    genvar level;
    generate
        for (unit = 0; unit < UNITS; unit = unit + 1) begin : g_scale
            wire [6:0] magnitude = stage_magnitude[7*unit +: 7];
            wire [6:0] reach;
            for (level = 0; level < 7; level = level + 1) begin : g_level
                wire [7:0] step_threshold = scale_threshold[8*level +: 8];
                wire       above = {1'b0, magnitude} >= step_threshold;
                wire       equal = {1'b0, magnitude} == step_threshold;
                assign reach[level] = above & !(stage_negative[unit] & scale_exact[level] & equal);
            end

            // The reached thresholds form a thermometer code
            wire [2:0] count;
            assign count[2] = reach[3];
            assign count[1] = (reach[1] & !reach[3]) | reach[5];
            assign count[0] = (reach[0] & !reach[1]) | (reach[2] & !reach[3]) | (reach[4] & !reach[5]) | reach[6];
            wire [3:0] scaled = stage_zero[unit] ? 4'd0 : (stage_negative[unit] ? -{1'b0, count} : {1'b0, count});

            integer group;
            always @(posedge clk) begin
                for (group = 0; group < GROUPS; group = group + 1) begin
                    if (output_load[group]) begin
                        extrinsic[4*(group*UNITS+unit) +: 4] <= rst_n ? scaled : 4'd0;
                        decision[group*UNITS+unit] <= rst_n & stage_decision[unit];
                    end
                end
            end
        end
    endgenerate

endmodule
