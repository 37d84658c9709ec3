// Least-reliable search

module btc_least_reliable (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         chunk_first,
    input  wire         chunk_second,
    input  wire         chunk_third,
    input  wire [127:0] pair_first,
    input  wire [127:0] pair_second,
    input  wire [31:0]  pair_swap,
    output wire [63:0]  least
);

    // Entries are {reliability, position label} in stages A and B and
    // {reliability, label, label cubed} in stage C
    localparam ENTRY = 10;
    localparam WIDE_ENTRY = 16;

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

    // Select the chunk, positions 0 to 31 first and 32 to 63 next
    wire [63:0] chunk_first_value = chunk_second ? pair_first[127:64] : pair_first[63:0];
    wire [63:0] chunk_second_value = chunk_second ? pair_second[127:64] : pair_second[63:0];
    wire [15:0] chunk_swap = chunk_second ? pair_swap[31:16] : pair_swap[15:0];

    // Label the sorted pairs
    wire [32*ENTRY-1:0] pairs;
    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            localparam [5:0] LABEL_EVEN_LOW = position_label(2 * pair);
            localparam [5:0] LABEL_ODD_LOW = position_label(2 * pair + 1);
            localparam [5:0] LABEL_EVEN_HIGH = position_label(32 + 2 * pair);
            localparam [5:0] LABEL_ODD_HIGH = position_label(33 + 2 * pair);
            wire [5:0] label_even = chunk_second ? LABEL_EVEN_HIGH : LABEL_EVEN_LOW;
            wire [5:0] label_odd = chunk_second ? LABEL_ODD_HIGH : LABEL_ODD_LOW;
            wire [5:0] label_first = chunk_swap[pair] ? label_odd : label_even;
            wire [5:0] label_second = chunk_swap[pair] ? label_even : label_odd;
            assign pairs[2*ENTRY*pair +: ENTRY] = {chunk_first_value[4*pair +: 4], label_first};
            assign pairs[2*ENTRY*pair+ENTRY +: ENTRY] = {chunk_second_value[4*pair +: 4], label_second};
        end
    endgenerate

    // Stage A: merge to the four least of each eight positions
    wire [32*ENTRY-1:0] quads;
    wire [16*ENTRY-1:0] eights;
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_quad
            btc_least_merge #(
                .A_LENGTH   (2),
                .B_LENGTH   (2),
                .OUT_LENGTH (4),
                .PAYLOAD    (6)
            ) u_merge (
                .list_a (pairs[4*ENTRY*index +: 2*ENTRY]),
                .list_b (pairs[4*ENTRY*index+2*ENTRY +: 2*ENTRY]),
                .merged (quads[4*ENTRY*index +: 4*ENTRY])
            );
        end
        for (index = 0; index < 4; index = index + 1) begin : g_eight
            btc_least_merge #(
                .A_LENGTH   (4),
                .B_LENGTH   (4),
                .OUT_LENGTH (4),
                .PAYLOAD    (6)
            ) u_merge (
                .list_a (quads[8*ENTRY*index +: 4*ENTRY]),
                .list_b (quads[8*ENTRY*index+4*ENTRY +: 4*ENTRY]),
                .merged (eights[4*ENTRY*index +: 4*ENTRY])
            );
        end
    endgenerate

    reg [16*ENTRY-1:0] stage_a;
    wire stage_a_load = !rst_n | chunk_first | chunk_second;
    always @(posedge clk) begin
        if (stage_a_load) begin
            stage_a <= rst_n ? eights : {16*ENTRY{1'b0}};
        end
    end

    // Stage B: merge to the four least of the chunk
    wire [8*ENTRY-1:0] sixteens;
    wire [4*ENTRY-1:0] chunk_least;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_sixteen
            btc_least_merge #(
                .A_LENGTH   (4),
                .B_LENGTH   (4),
                .OUT_LENGTH (4),
                .PAYLOAD    (6)
            ) u_merge (
                .list_a (stage_a[8*ENTRY*index +: 4*ENTRY]),
                .list_b (stage_a[8*ENTRY*index+4*ENTRY +: 4*ENTRY]),
                .merged (sixteens[4*ENTRY*index +: 4*ENTRY])
            );
        end
    endgenerate

    btc_least_merge #(
        .A_LENGTH   (4),
        .B_LENGTH   (4),
        .OUT_LENGTH (4),
        .PAYLOAD    (6)
    ) u_chunk (
        .list_a (sixteens[0 +: 4*ENTRY]),
        .list_b (sixteens[4*ENTRY +: 4*ENTRY]),
        .merged (chunk_least)
    );

    reg [4*ENTRY-1:0] low_chunk;
    reg [4*ENTRY-1:0] high_chunk;
    wire low_load = !rst_n | chunk_second;
    wire high_load = !rst_n | chunk_third;
    always @(posedge clk) begin
        if (low_load) begin
            low_chunk <= rst_n ? chunk_least : {4*ENTRY{1'b0}};
        end
        if (high_load) begin
            high_chunk <= rst_n ? chunk_least : {4*ENTRY{1'b0}};
        end
    end

    // Stage C: add the label cubes, then merge both chunks
    wire [4*WIDE_ENTRY-1:0] low_wide;
    wire [4*WIDE_ENTRY-1:0] high_wide;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_cube
            wire [5:0] low_cube;
            wire [5:0] high_cube;

            btc_gf64_cube u_low (
                .value (low_chunk[ENTRY*index +: 6]),
                .cube  (low_cube)
            );

            btc_gf64_cube u_high (
                .value (high_chunk[ENTRY*index +: 6]),
                .cube  (high_cube)
            );

            assign low_wide[WIDE_ENTRY*index +: WIDE_ENTRY] = {low_chunk[ENTRY*index +: ENTRY], low_cube};
            assign high_wide[WIDE_ENTRY*index +: WIDE_ENTRY] = {high_chunk[ENTRY*index +: ENTRY], high_cube};
        end
    endgenerate

    btc_least_merge #(
        .A_LENGTH   (4),
        .B_LENGTH   (4),
        .OUT_LENGTH (4),
        .PAYLOAD    (12)
    ) u_final (
        .list_a (low_wide),
        .list_b (high_wide),
        .merged (least)
    );

endmodule
