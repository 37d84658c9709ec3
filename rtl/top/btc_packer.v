// Sample packer

module btc_packer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         beat_valid,
    input  wire [31:0]  beat_data,
    input  wire         beat_first,
    input  wire         beat_discarded,
    input  wire         frame_abandoned,
    output reg          write_valid,
    output reg  [1:0]   write_memory,
    output reg  [7:0]   write_address,
    output reg  [255:0] write_data,
    output reg          frame_stored,
    output reg          discard_pulse,
    output reg          abandon_pulse
);

    reg         in_valid;
    reg [31:0]  in_data;
    reg         in_first;
    reg [9:0]   next_beat;
    reg [2:0]   slot;

    wire [9:0] beat_index = in_first ? 10'd0 : next_beat;
    wire       word_complete = in_valid && (beat_index[2:0] == 3'd7);
    wire       frame_complete = word_complete && (beat_index[9:3] == 7'd127);

    // Register the sample path at the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            discard_pulse <= 1'b0;
            abandon_pulse <= 1'b0;
        end else begin
            in_valid <= beat_valid;
            in_first <= beat_first;
            discard_pulse <= beat_discarded;
            abandon_pulse <= frame_abandoned;
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            in_data <= beat_data;
        end
    end

    // Count beats within the frame
    always @(posedge clk) begin
        if (!rst_n) begin
            next_beat <= 10'd0;
        end else if (in_valid) begin
            next_beat <= beat_index + 10'd1;
        end
    end

    // Collect the beats of a word
    // The write request leaves from registers a cycle after the eighth
    // beat. The memory input registers take the word at the next edge,
    // before the next word's first beat can replace its lane.
    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (in_valid && (beat_index[2:0] == lane)) begin
                write_data[32 * lane +: 32] <= in_data;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_memory <= 2'd0;
            write_address <= 8'd0;
        end else begin
            write_valid <= word_complete;
            write_memory <= (slot == 3'd0 || slot == 3'd3) ? 2'd0 : (slot == 3'd1 || slot == 3'd4) ? 2'd1 : 2'd2;
            write_address <= {slot >= 3'd3, beat_index[9:3]};
        end
    end

    // Advance the slot after a complete frame
    // An abandoned frame never advances it, so the next frame takes its slot.
    always @(posedge clk) begin
        if (!rst_n) begin
            slot <= 3'd0;
        end else if (frame_complete) begin
            slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_stored <= 1'b0;
        end else begin
            frame_stored <= frame_complete;
        end
    end

endmodule
