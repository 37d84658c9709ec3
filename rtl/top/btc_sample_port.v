// Sample port

module btc_sample_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    output reg         smp_ready,
    input  wire [31:0] smp_data,
    input  wire        smp_sof,
    input  wire        tables_valid,
    input  wire        slot_release,
    output reg         beat_valid,
    output reg  [31:0] beat_data,
    output reg         beat_first,
    output reg         beat_discarded,
    output reg         frame_abandoned
);

    localparam SLOTS = 3'd6;

    reg       receiving;
    reg [9:0] beat_count;
    reg [2:0] slots_used;
    reg       tables_seen;
    reg       release_seen;

    // Count the frame's beats one cycle late
    // beat_count holds the beats taken before the one now in the beat
    // registers, so the port inputs pass through few gates before the flops.
    wire       pending = beat_valid && !beat_first;
    wire [9:0] beats_taken = beat_first ? 10'd1 : (beat_count + {9'd0, pending});
    wire       at_last = (pending && beat_count == 10'd1022) || (!beat_valid && beat_count == 10'd1023);

    wire taken = smp_valid && smp_ready;
    wire start = taken && smp_sof;
    wire continue_frame = taken && !smp_sof && receiving;
    wire last_beat = continue_frame && at_last;
    wire discard = taken && !smp_sof && !receiving;
    wire slot_free = (slots_used != SLOTS) || release_seen;

    // Register the far-end controls
    always @(posedge clk) begin
        if (!rst_n) begin
            tables_seen <= 1'b0;
            release_seen <= 1'b0;
        end else begin
            tables_seen <= tables_valid;
            release_seen <= slot_release;
        end
    end

    // Track the frame being received
    always @(posedge clk) begin
        if (!rst_n) begin
            receiving <= 1'b0;
        end else if (start) begin
            receiving <= 1'b1;
        end else if (last_beat) begin
            receiving <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 10'd0;
        end else begin
            beat_count <= beats_taken;
        end
    end

    // Count the slots in use
    // A frame holds its slot from its first beat until the slicer has read
    // it back. An early smp_sof reuses the slot of the abandoned frame.
    always @(posedge clk) begin
        if (!rst_n) begin
            slots_used <= 3'd0;
        end else if (start && !receiving && !release_seen) begin
            slots_used <= slots_used + 3'd1;
        end else if (release_seen && !(start && !receiving)) begin
            slots_used <= slots_used - 3'd1;
        end
    end

    // Offer the next beat
    // smp_ready stays high through a frame. Once the last beat is taken it
    // needs a free slot, so the next value depends on this cycle's beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= tables_seen && (start || (receiving && !last_beat) || slot_free);
        end
    end

    // Pass accepted beats to the packer
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_discarded <= 1'b0;
            frame_abandoned <= 1'b0;
        end else begin
            beat_valid <= start || continue_frame;
            beat_first <= start;
            beat_discarded <= discard;
            frame_abandoned <= start && receiving;
        end
    end

    always @(posedge clk) begin
        if (taken) begin
            beat_data <= smp_data;
        end
    end

endmodule
