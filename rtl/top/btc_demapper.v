// Demapper

module btc_demapper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire         start_level,
    input  wire [2:0]   start_slot,
    input  wire         start_bank,
    output reg          done,
    output reg          frame_bind,
    input  wire         bank_in_force,
    output wire         read_valid,
    output wire         read_level,
    output wire [1:0]   read_memory,
    output wire [7:0]   read_address,
    input  wire         read_grant,
    input  wire         rdata_valid,
    input  wire [255:0] rdata,
    output wire         writeback_valid,
    output wire [1:0]   writeback_memory,
    output wire [7:0]   writeback_address,
    output wire [255:0] writeback_data,
    input  wire         writeback_grant,
    output wire         dec_read,
    output wire         dec_engine,
    output wire [5:0]   dec_read_addr,
    input  wire [1:0]   dec_far_valid,
    input  wire [127:0] dec_far_data,
    output wire [1:0]   ld_take,
    output reg  [1:0]   ld_send,
    output reg  [127:0] ld_data,
    output reg  [6:0]   ld_addr,
    output reg          ld_level,
    output reg          ld_bank,
    input  wire [1:0]   ld_can_send
);

    // Pass state
    reg       active;
    reg       level;
    reg [1:0] memory;
    reg       upper;
    reg       parity;
    reg       pass_bank;
    reg       bound;

    // Group pointers
    // A group is the 8 rows of one column half. Group G is read into buffer
    // half G mod 2 and sent as beats 8G to 8G+7. Rows 0 to 3 of group G+2
    // may be read once beat 6 of group G has left, because only the odd
    // beats carry rows 4 to 7.
    reg [4:0] issue_group;
    reg [2:0] issue_row;
    reg [4:0] return_group;
    reg [2:0] return_row;
    reg [4:0] send_group;
    reg [2:0] send_beat;
    reg [4:0] dec_issue_group;
    reg [1:0] dec_issue_word;
    reg [4:0] dec_return_group;
    reg [1:0] dec_return_word;

    // Write-back
    reg [2:0]   outstanding;
    reg         queue_full;
    reg [255:0] queue_word;
    reg [7:0]   written;

    // Decision words from the level-1 engines
    reg         dec_rdata_valid;
    reg [63:0]  dec_rdata;

    // Buffers
    reg [127:0] soft_rows [0:15];
    reg [63:0]  level1_words [0:7];
    reg [31:0]  level1_row;

    wire [4:0] issue_ahead = issue_group - send_group;
    wire [4:0] dec_ahead = dec_issue_group - return_group;
    wire       level1_loaded = (dec_return_group > issue_group);
    wire       group_ready = (return_group > send_group);
    wire       credit = ld_can_send[parity];

    // Send beats once a group is complete
    wire       bind_now = active && !level && !bound && group_ready && credit;
    wire       send_now = active && !send_group[4] && group_ready && credit && (level || bound);
    wire       finished = active && send_group[4] && (!level || written[7]);

    // Free a buffer half row by row as its last beats leave
    wire       half_free = (issue_ahead[4:1] == 4'd0) || ((issue_ahead == 5'd2) && (send_beat == 3'd7) && !issue_row[2]);

    // Read the frame in group order
    assign read_valid = active && !issue_group[4] && half_free && (!level || (level1_loaded && (outstanding != 3'd3)));
    assign read_level = level;
    assign read_memory = memory;
    assign read_address = {upper, issue_group[3:1], issue_row, issue_group[0]};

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

    // Read the level-1 decisions one group ahead
    assign dec_read = active && level && !dec_issue_group[4] && (dec_ahead[4:1] == 4'd0);
    assign dec_engine = parity;
    assign dec_read_addr = {dec_issue_group[3:0], dec_issue_word};

    // Form the soft values of a returned word
    wire [127:0] soft_word;
    wire [255:0] stored_word;

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_sample
            wire [3:0] level1_soft;
            wire [3:0] level2_soft;

            btc_level1_soft u_level1 (
                .sample(rdata[8 * i +: 8]),
                .value(level1_soft)
            );

            btc_level2_soft u_level2 (
                .sample(rdata[8 * i +: 8]),
                .level1_bit(level1_row[i]),
                .value(level2_soft)
            );

            assign soft_word[4 * i +: 4] = level ? level2_soft : level1_soft;
            assign stored_word[8 * i +: 8] = {level1_row[i], rdata[8 * i + 1 +: 7]};
        end
    endgenerate

    // Start and finish a pass
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            level <= 1'b0;
            memory <= 2'd0;
            upper <= 1'b0;
            parity <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= finished;
            if (start && !active) begin
                active <= 1'b1;
                level <= start_level;
                memory <= (start_slot == 3'd0 || start_slot == 3'd3) ? 2'd0 : (start_slot == 3'd1 || start_slot == 3'd4) ? 2'd1 : 2'd2;
                upper <= (start_slot >= 3'd3);
                parity <= start_slot[0];
            end else if (finished) begin
                active <= 1'b0;
            end
        end
    end

    // Bind a level-1 frame to the bank in force
    // frame_bind is raised in the cycle before beat 0 enters the link, and
    // beat 0 carries the bank in force during that cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            bound <= 1'b0;
            frame_bind <= 1'b0;
            pass_bank <= 1'b0;
        end else begin
            frame_bind <= bind_now;
            if (start && !active) begin
                bound <= 1'b0;
                pass_bank <= start_bank;
            end else if (bind_now) begin
                bound <= 1'b1;
            end else if (frame_bind) begin
                pass_bank <= bank_in_force;
            end
        end
    end

    // Step the read pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_group <= 5'd0;
            issue_row <= 3'd0;
        end else if (start && !active) begin
            issue_group <= 5'd0;
            issue_row <= 3'd0;
        end else if (read_valid && read_grant) begin
            issue_row <= issue_row + 3'd1;
            if (issue_row == 3'd7) begin
                issue_group <= issue_group + 5'd1;
            end
        end
    end

    // Store the soft values of each returned word
    always @(posedge clk) begin
        if (!rst_n) begin
            return_group <= 5'd0;
            return_row <= 3'd0;
        end else if (start && !active) begin
            return_group <= 5'd0;
            return_row <= 3'd0;
        end else if (rdata_valid) begin
            return_row <= return_row + 3'd1;
            if (return_row == 3'd7) begin
                return_group <= return_group + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rdata_valid) begin
            soft_rows[{return_group[0], return_row}] <= soft_word;
        end
    end

    // Fetch the level-1 decision words
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_issue_group <= 5'd0;
            dec_issue_word <= 2'd0;
            dec_return_group <= 5'd0;
            dec_return_word <= 2'd0;
        end else if (start && !active) begin
            dec_issue_group <= 5'd0;
            dec_issue_word <= 2'd0;
            dec_return_group <= 5'd0;
            dec_return_word <= 2'd0;
        end else begin
            if (dec_read) begin
                dec_issue_word <= dec_issue_word + 2'd1;
                if (dec_issue_word == 2'd3) begin
                    dec_issue_group <= dec_issue_group + 5'd1;
                end
            end
            if (dec_rdata_valid) begin
                dec_return_word <= dec_return_word + 2'd1;
                if (dec_return_word == 2'd3) begin
                    dec_return_group <= dec_return_group + 5'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (dec_rdata_valid) begin
            level1_words[{dec_return_group[0], dec_return_word}] <= dec_rdata;
        end
    end

    // Select b1 of the next row to return
    // Decision word 4h+k of a group holds row i, columns 8k to 8k+7 of the
    // column half in its bits 8i+7 to 8i.
    wire [2:0] next_row = rdata_valid ? return_row + 3'd1 : return_row;
    wire       next_half = (rdata_valid && return_row == 3'd7) ? !return_group[0] : return_group[0];

    always @(posedge clk) begin
        level1_row <= {level1_words[{next_half, 2'd3}][8 * next_row +: 8],
                       level1_words[{next_half, 2'd2}][8 * next_row +: 8],
                       level1_words[{next_half, 2'd1}][8 * next_row +: 8],
                       level1_words[{next_half, 2'd0}][8 * next_row +: 8]};
    end

    // Write each level-2 word back as {b1, y[7:1]}
    // A returned word goes straight to the memory unless the input write
    // takes the cycle, and then waits in the queue register. Input writes to
    // one memory are at least eight cycles apart, and at most three reads
    // are in flight, so the queue never needs a second entry.
    wire arrive = rdata_valid && level;
    wire push = arrive && (queue_full || !writeback_grant);
    wire pop = queue_full && writeback_grant;

    assign writeback_valid = queue_full || arrive;
    assign writeback_memory = memory;
    assign writeback_address = {upper, written[6:4], written[2:0], written[3]};
    assign writeback_data = queue_full ? queue_word : stored_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else if (read_valid && read_grant && !rdata_valid) begin
            outstanding <= outstanding + 3'd1;
        end else if (rdata_valid && !(read_valid && read_grant)) begin
            outstanding <= outstanding - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_full <= 1'b0;
        end else if (push) begin
            queue_full <= 1'b1;
        end else if (pop) begin
            queue_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (push) begin
            queue_word <= stored_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 8'd0;
        end else if (start && !active) begin
            written <= 8'd0;
        end else if (writeback_valid && writeback_grant) begin
            written <= written + 8'd1;
        end
    end

    // Step the beat pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            send_group <= 5'd0;
            send_beat <= 3'd0;
        end else if (start && !active) begin
            send_group <= 5'd0;
            send_beat <= 3'd0;
        end else if (send_now) begin
            send_beat <= send_beat + 3'd1;
            if (send_beat == 3'd7) begin
                send_group <= send_group + 5'd1;
            end
        end
    end

    // Cut beats from the buffer
    // Even beats carry tile rows 0 to 3 and odd beats rows 4 to 7 of tile
    // column send_beat / 2 within the half.
    wire [3:0] row_base = {send_group[0], send_beat[0], 2'b00};
    wire [4:0] lane_base = {send_beat[2:1], 3'b000};
    wire [127:0] beat_word = {soft_rows[row_base + 4'd3][4 * lane_base +: 32],
                              soft_rows[row_base + 4'd2][4 * lane_base +: 32],
                              soft_rows[row_base + 4'd1][4 * lane_base +: 32],
                              soft_rows[row_base][4 * lane_base +: 32]};

    assign ld_take = send_now ? {parity, !parity} : 2'b00;

    always @(posedge clk) begin
        if (!rst_n) begin
            ld_send <= 2'b00;
        end else begin
            ld_send <= ld_take;
        end
    end

    always @(posedge clk) begin
        if (send_now) begin
            ld_data <= beat_word;
            ld_addr <= {send_group[3:0], send_beat};
            ld_level <= level;
            ld_bank <= frame_bind ? bank_in_force : pass_bank;
        end
    end

endmodule
