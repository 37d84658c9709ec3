// Slicer

module btc_slicer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [2:0]   start_slot,
    output reg          done,
    output reg          decisions_read,
    output reg          frame_read,
    output wire         read_valid,
    output wire [1:0]   read_memory,
    output wire [7:0]   read_address,
    input  wire         read_grant,
    input  wire         rdata_valid,
    input  wire [255:0] rdata,
    output wire         dec_read,
    output wire         dec_engine,
    output wire [5:0]   dec_read_addr,
    input  wire [1:0]   dec_far_valid,
    input  wire [127:0] dec_far_data,
    output wire         chunk_valid,
    output wire [63:0]  chunk_data,
    output wire [6:0]   chunk_length,
    output wire         chunk_end,
    input  wire         chunk_ready
);

    // Frame state
    reg       active;
    reg [1:0] memory;
    reg       upper;
    reg       parity;
    reg [6:0] next_row;
    reg       rows_read;

    // Decision fetch, one tile row of 8 words at a time
    reg [3:0]  dec_issue_group;
    reg [2:0]  dec_issue_word;
    reg [3:0]  dec_return_group;
    reg [2:0]  dec_return_word;
    reg [63:0] decision_words [0:15];
    reg        dec_rdata_valid;
    reg [63:0] dec_rdata;

    // Row assembly
    reg         assembly_busy;
    reg         assembly_complete;
    reg [5:0]   assembly_row;
    reg [1:0]   reads_left;
    reg         issue_half;
    reg         return_half;
    reg [63:0]  level2_row;
    reg [63:0]  level1_row;
    reg [127:0] upper_row;

    // Chunk output
    reg         emit_valid;
    reg [1:0]   emit_chunk;
    reg         emit_end;
    reg [50:0]  emit_level1;
    reg [56:0]  emit_level2;
    reg [127:0] emit_upper;

    wire [3:0] dec_ahead = dec_issue_group - next_row[6:3];
    wire       row_start = active && !next_row[6] && !assembly_busy && (dec_return_group > {1'b0, next_row[5:3]});
    wire       row_move = assembly_complete && !emit_valid;
    wire       last_word = rdata_valid && return_half && (assembly_row == 6'd63);
    wire       last_decision = dec_rdata_valid && (dec_return_group == 4'd7) && (dec_return_word == 3'd7);
    wire       finished = active && dec_return_group[3] && rows_read;

    // Start and finish a frame
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            memory <= 2'd0;
            upper <= 1'b0;
            parity <= 1'b0;
            done <= 1'b0;
            decisions_read <= 1'b0;
            frame_read <= 1'b0;
        end else begin
            done <= finished;
            decisions_read <= last_decision;
            frame_read <= last_word;
            if (start && !active) begin
                active <= 1'b1;
                memory <= (start_slot == 3'd0 || start_slot == 3'd3) ? 2'd0 : (start_slot == 3'd1 || start_slot == 3'd4) ? 2'd1 : 2'd2;
                upper <= (start_slot >= 3'd3);
                parity <= start_slot[0];
            end else if (finished) begin
                active <= 1'b0;
            end
        end
    end

    // Register the decision words at the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_rdata_valid <= 1'b0;
        end else begin
            dec_rdata_valid <= |dec_far_valid;
        end
    end

    always @(posedge clk) begin
        if (dec_far_valid[1]) begin
            dec_rdata <= dec_far_data[127:64];
        end else if (dec_far_valid[0]) begin
            dec_rdata <= dec_far_data[63:0];
        end
    end

    // Read the level-2 decisions one tile row ahead
    assign dec_read = active && !dec_issue_group[3] && (dec_ahead[3:1] == 3'd0);
    assign dec_engine = parity;
    assign dec_read_addr = {dec_issue_group[2:0], dec_issue_word};

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_issue_group <= 4'd0;
            dec_issue_word <= 3'd0;
            dec_return_group <= 4'd0;
            dec_return_word <= 3'd0;
        end else if (start && !active) begin
            dec_issue_group <= 4'd0;
            dec_issue_word <= 3'd0;
            dec_return_group <= 4'd0;
            dec_return_word <= 3'd0;
        end else begin
            if (dec_read) begin
                dec_issue_word <= dec_issue_word + 3'd1;
                if (dec_issue_word == 3'd7) begin
                    dec_issue_group <= dec_issue_group + 4'd1;
                end
            end
            if (dec_rdata_valid) begin
                dec_return_word <= dec_return_word + 3'd1;
                if (dec_return_word == 3'd7) begin
                    dec_return_group <= dec_return_group + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (dec_rdata_valid) begin
            decision_words[{dec_return_group[0], dec_return_word}] <= dec_rdata;
        end
    end

    // Start a row
    always @(posedge clk) begin
        if (!rst_n) begin
            next_row <= 7'd0;
            rows_read <= 1'b0;
        end else if (start && !active) begin
            next_row <= 7'd0;
            rows_read <= 1'b0;
        end else begin
            if (row_start) begin
                next_row <= next_row + 7'd1;
            end
            if (last_word) begin
                rows_read <= 1'b1;
            end
        end
    end

    // Take the row's b2 from its tile row
    always @(posedge clk) begin
        if (row_start) begin
            level2_row <= {decision_words[{next_row[3], 3'd7}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd6}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd5}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd4}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd3}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd2}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd1}][8 * next_row[2:0] +: 8],
                           decision_words[{next_row[3], 3'd0}][8 * next_row[2:0] +: 8]};
            assembly_row <= next_row[5:0];
        end
    end

    // Read both words of the row
    assign read_valid = (reads_left != 2'd0);
    assign read_memory = memory;
    assign read_address = {upper, assembly_row, issue_half};

    always @(posedge clk) begin
        if (!rst_n) begin
            reads_left <= 2'd0;
            issue_half <= 1'b0;
        end else if (row_start) begin
            reads_left <= 2'd2;
            issue_half <= 1'b0;
        end else if (read_valid && read_grant) begin
            reads_left <= reads_left - 2'd1;
            issue_half <= 1'b1;
        end
    end

    // Slice each returned word
    wire [31:0] level2_half = return_half ? level2_row[63:32] : level2_row[31:0];
    wire [31:0] level1_half;
    wire [63:0] upper_half;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_sample
            btc_upper_slice u_slice (
                .stored(rdata[8 * i +: 8]),
                .level2_bit(level2_half[i]),
                .level3_bit(upper_half[2 * i]),
                .level4_bit(upper_half[2 * i + 1])
            );

            assign level1_half[i] = rdata[8 * i + 7];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            assembly_busy <= 1'b0;
            assembly_complete <= 1'b0;
            return_half <= 1'b0;
        end else begin
            if (row_start) begin
                assembly_busy <= 1'b1;
                return_half <= 1'b0;
            end else if (row_move) begin
                assembly_busy <= 1'b0;
            end
            if (rdata_valid) begin
                return_half <= 1'b1;
            end
            if (rdata_valid && return_half) begin
                assembly_complete <= 1'b1;
            end else if (row_move) begin
                assembly_complete <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rdata_valid && !return_half) begin
            level1_row[31:0] <= level1_half;
            upper_row[63:0] <= upper_half;
        end
        if (rdata_valid && return_half) begin
            level1_row[63:32] <= level1_half;
            upper_row[127:64] <= upper_half;
        end
    end

    // Hand the complete row to the chunk output
    // A row of the information part sends the level-1 bits, then the
    // level-2 bits, then b3 and b4 of each column as two 64-bit chunks.
    always @(posedge clk) begin
        if (!rst_n) begin
            emit_valid <= 1'b0;
            emit_chunk <= 2'd0;
            emit_end <= 1'b0;
        end else if (row_move) begin
            emit_valid <= 1'b1;
            emit_chunk <= (assembly_row < 6'd51) ? 2'd0 : (assembly_row < 6'd57) ? 2'd1 : 2'd2;
            emit_end <= (assembly_row == 6'd63);
        end else if (emit_valid && chunk_ready) begin
            emit_chunk <= emit_chunk + 2'd1;
            if (emit_chunk == 2'd3) begin
                emit_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (row_move) begin
            emit_level1 <= level1_row[50:0];
            emit_level2 <= level2_row[56:0];
            emit_upper <= upper_row;
        end
    end

    assign chunk_valid = emit_valid;
    assign chunk_end = emit_end && (emit_chunk == 2'd3);
    assign chunk_length = (emit_chunk == 2'd0) ? 7'd51 : (emit_chunk == 2'd1) ? 7'd57 : 7'd64;
    assign chunk_data = (emit_chunk == 2'd0) ? {13'd0, emit_level1} :
                        (emit_chunk == 2'd1) ? {7'd0, emit_level2} :
                        (emit_chunk == 2'd2) ? emit_upper[63:0] : emit_upper[127:64];

endmodule
