// Input corner turn

module btc_input_corner_turn #(
    parameter PASS_CODEWORDS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         half_start,
    input  wire         row_pass,
    input  wire         column_pass,
    input  wire         read_a,
    input  wire         read_b,
    input  wire         read_x,
    input  wire         read_y,
    input  wire [255:0] channel_a_data,
    input  wire [255:0] channel_b_data,
    input  wire [255:0] extrinsic_x_data,
    input  wire [255:0] extrinsic_y_data,
    output wire         read_next,
    output wire [5:0]   read_address_next,
    output wire         siso_valid,
    input  wire         siso_ready,
    output wire [319:0] siso_value
);

    // A pass reads the 8 words of a tile group and keeps PASS_CODEWORDS of
    // its codewords in one of two buffers, while the decoder takes the
    // codewords of the other buffer. Every group is read 8 / PASS_CODEWORDS
    // times, which uses the read bandwidth that the decoder leaves idle and
    // keeps the buffers small.
    localparam PASSES = 8 / PASS_CODEWORDS;
    localparam PASS_BITS = (PASSES == 4) ? 2 : 1;
    localparam CODEWORD_BITS = (PASS_CODEWORDS == 4) ? 2 : 1;
    localparam COUNT_BITS = 7 + PASS_BITS;
    localparam SLOTS = 2 * PASS_CODEWORDS;
    localparam [COUNT_BITS-1:0] READS_DONE = 64 * PASSES;

    // Read order: word, then pass, then group
    reg  [COUNT_BITS-1:0] read_count;
    wire [COUNT_BITS-1:0] read_index = half_start ? {COUNT_BITS{1'b0}} : read_count;
    wire [2:0]            read_word = read_index[2:0];
    wire [PASS_BITS-1:0]  read_pass = read_index[3 +: PASS_BITS];
    wire [2:0]            read_group = read_index[3+PASS_BITS +: 3];
    wire                  read_buffer = read_index[3];

    reg  [1:0]            busy;
    reg  [1:0]            ready;
    reg                   take_buffer;
    reg  [CODEWORD_BITS-1:0] take_codeword;
    reg  [SLOTS-1:0]      slot_select;

    // Take codewords in order
    assign siso_valid = take_buffer ? ready[1] : ready[0];
    wire take = siso_valid & siso_ready;
    wire last_codeword = &take_codeword;
    wire [1:0] release_buffer = {2{take & last_codeword}} & {take_buffer, !take_buffer};

    // Read a pass when its buffer is free, then one word a cycle
    wire more_reads = read_count != READS_DONE;
    wire pass_start = read_word == 3'd0;
    wire buffer_free = read_buffer ? (!busy[1] | release_buffer[1]) : (!busy[0] | release_buffer[0]);
    assign read_next = half_start | (more_reads & (!pass_start | buffer_free));
    assign read_address_next = column_pass ? {read_word, read_group} : {read_group, read_word};
    wire [1:0] claim_buffer = {2{read_next & pass_start}} & {read_buffer, !read_buffer};

    // Tag the read through the memory
    reg                  read_pending;
    reg                  pending_buffer;
    reg  [2:0]           pending_word;
    reg  [2*PASSES-1:0]  pending_select;
    reg                  word_valid;
    reg                  word_buffer;
    reg  [2:0]           word_index;
    reg  [2*PASSES-1:0]  word_select;

    // Select the extracted lanes by pass and orientation
    wire [2*PASSES-1:0] next_select;
    genvar pass;
    generate
        for (pass = 0; pass < PASSES; pass = pass + 1) begin : g_pass_select
            wire pass_match = read_pass == pass;
            assign next_select[2*pass] = pass_match & row_pass;
            assign next_select[2*pass+1] = pass_match & column_pass;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            read_count <= READS_DONE;
            read_pending <= 1'b0;
            pending_buffer <= 1'b0;
            pending_word <= 3'd0;
            pending_select <= {2*PASSES{1'b0}};
            word_valid <= 1'b0;
            word_buffer <= 1'b0;
            word_index <= 3'd0;
            word_select <= {2*PASSES{1'b0}};
        end else begin
            if (read_next) begin
                read_count <= read_index + 1'b1;
            end
            read_pending <= read_next;
            pending_buffer <= read_buffer;
            pending_word <= read_word;
            pending_select <= next_select;
            word_valid <= read_pending;
            word_buffer <= pending_buffer;
            word_index <= pending_word;
            word_select <= pending_select;
        end
    end

    // Register the selected lanes
    // The memory read, the selection and the wire from the corner macros
    // fill a cycle, so the sum R + E follows a cycle later.
    reg       slice_valid;
    reg       slice_buffer;
    reg [2:0] slice_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_valid <= 1'b0;
            slice_buffer <= 1'b0;
            slice_index <= 3'd0;
        end else begin
            slice_valid <= word_valid;
            slice_buffer <= word_buffer;
            slice_index <= word_index;
        end
    end

    // Track the buffers
    wire [1:0] filled = {2{slice_valid & (slice_index == 3'd7)}} & {slice_buffer, !slice_buffer};

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 2'b00;
            ready <= 2'b00;
            take_buffer <= 1'b0;
            take_codeword <= {CODEWORD_BITS{1'b0}};
            slot_select <= {{SLOTS-1{1'b0}}, 1'b1};
        end else begin
            busy <= (busy & ~release_buffer) | claim_buffer;
            ready <= (ready & ~release_buffer) | filled;
            if (take) begin
                take_codeword <= last_codeword ? {CODEWORD_BITS{1'b0}} : take_codeword + 1'b1;
                take_buffer <= take_buffer ^ last_codeword;
                slot_select <= {slot_select[SLOTS-2:0], slot_select[SLOTS-1]};
            end
        end
    end

    // Select the read words
    // Half-iteration 0 selects neither extrinsic memory, which gives E = 0.
    wire [255:0] channel_word = (channel_a_data & {256{read_a}}) | (channel_b_data & {256{read_b}});
    wire [255:0] extrinsic_word = (extrinsic_x_data & {256{read_x}}) | (extrinsic_y_data & {256{read_y}});

    // Extract the codeword slices and add channel and extrinsic values
    // Codeword k of a group is lane 8k + o of a row-pass word and lane
    // 8o + k of a column-pass word. No clamp is needed because R + E lies
    // within -15 to 14.
    wire [40*PASS_CODEWORDS-1:0] slice_line;
    genvar codeword;
    genvar offset;
    genvar candidate;
    generate
        for (codeword = 0; codeword < PASS_CODEWORDS; codeword = codeword + 1) begin : g_codeword
            for (offset = 0; offset < 8; offset = offset + 1) begin : g_offset
                wire [4*2*PASSES-1:0] channel_terms;
                wire [4*2*PASSES-1:0] extrinsic_terms;
                wire [3:0] channel_value;
                wire [3:0] extrinsic_value;

                for (candidate = 0; candidate < PASSES; candidate = candidate + 1) begin : g_candidate
                    localparam ROW_LANE = 8*(PASS_CODEWORDS*candidate+codeword) + offset;
                    localparam COLUMN_LANE = 8*offset + PASS_CODEWORDS*candidate + codeword;
                    assign channel_terms[8*candidate +: 4] = channel_word[4*ROW_LANE +: 4] & {4{word_select[2*candidate]}};
                    assign channel_terms[8*candidate+4 +: 4] = channel_word[4*COLUMN_LANE +: 4] & {4{word_select[2*candidate+1]}};
                    assign extrinsic_terms[8*candidate +: 4] = extrinsic_word[4*ROW_LANE +: 4] & {4{word_select[2*candidate]}};
                    assign extrinsic_terms[8*candidate+4 +: 4] = extrinsic_word[4*COLUMN_LANE +: 4] & {4{word_select[2*candidate+1]}};
                end

                btc_or_reduce #(
                    .WIDTH (4),
                    .COUNT (2*PASSES)
                ) u_channel_select (
                    .terms  (channel_terms),
                    .result (channel_value)
                );

                btc_or_reduce #(
                    .WIDTH (4),
                    .COUNT (2*PASSES)
                ) u_extrinsic_select (
                    .terms  (extrinsic_terms),
                    .result (extrinsic_value)
                );

                reg [3:0] channel_selected;
                reg [3:0] extrinsic_selected;

                always @(posedge clk) begin
                    if (word_valid) begin
                        channel_selected <= channel_value;
                        extrinsic_selected <= extrinsic_value;
                    end
                end

                assign slice_line[40*codeword+5*offset +: 5] = {channel_selected[3], channel_selected} + {extrinsic_selected[3], extrinsic_selected};
            end
        end
    endgenerate

    // Write each word's slices into the buffer
    wire [320*SLOTS-1:0] slot_values;
    genvar slot;
    genvar element;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            localparam BUFFER = slot / PASS_CODEWORDS;
            localparam SLOT_CODEWORD = slot % PASS_CODEWORDS;

            for (element = 0; element < 8; element = element + 1) begin : g_element
                reg [39:0] value;
                wire buffer_match = (BUFFER == 1) ? slice_buffer : !slice_buffer;
                wire write = slice_valid & buffer_match & (slice_index == element);

                always @(posedge clk) begin
                    if (write) begin
                        value <= slice_line[40*SLOT_CODEWORD +: 40];
                    end
                end

                assign slot_values[320*slot+40*element +: 40] = value;
            end
        end
    endgenerate

    // Present the next codeword
    wire [320*SLOTS-1:0] slot_terms;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_present
            assign slot_terms[320*slot +: 320] = slot_values[320*slot +: 320] & {320{slot_select[slot]}};
        end
    endgenerate

    btc_or_reduce #(
        .WIDTH (320),
        .COUNT (SLOTS)
    ) u_present (
        .terms  (slot_terms),
        .result (siso_value)
    );

endmodule
