// Core status counters

module btc_core_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_received,
    input  wire        frame_sent,
    input  wire        beat_discarded,
    input  wire        frame_abandoned,
    input  wire        frame_bind,
    input  wire        set_in_force,
    output wire [87:0] status,
    output wire        status_changed
);

    reg [15:0] frames_in;
    reg [15:0] frames_out;
    reg [15:0] frames_bound;
    reg [15:0] first_frame;
    reg [7:0]  sets;
    reg [15:0] discarded_beats;
    reg [15:0] abandoned_frames;

    // Number the next frame to bind
    // A frame that binds in the cycle of a bank change keeps the old set, so
    // the first frame of the new set is the one after it.
    wire [15:0] frames_bound_next = frame_bind ? frames_bound + 16'd1 : frames_bound;

    // Count frames and sets
    always @(posedge clk) begin
        if (!rst_n) begin
            frames_in <= 16'd0;
            frames_out <= 16'd0;
            frames_bound <= 16'd0;
            first_frame <= 16'd0;
            sets <= 8'd0;
        end else begin
            if (frame_received) begin
                frames_in <= frames_in + 16'd1;
            end
            if (frame_sent) begin
                frames_out <= frames_out + 16'd1;
            end
            frames_bound <= frames_bound_next;
            if (set_in_force) begin
                first_frame <= frames_bound_next;
                sets <= sets + 8'd1;
            end
        end
    end

    // Count start-of-frame errors, saturating
    always @(posedge clk) begin
        if (!rst_n) begin
            discarded_beats <= 16'd0;
            abandoned_frames <= 16'd0;
        end else begin
            if (beat_discarded & (discarded_beats != 16'hFFFF)) begin
                discarded_beats <= discarded_beats + 16'd1;
            end
            if (frame_abandoned & (abandoned_frames != 16'hFFFF)) begin
                abandoned_frames <= abandoned_frames + 16'd1;
            end
        end
    end

    assign status = {abandoned_frames, discarded_beats, sets, first_frame, frames_out, frames_in};
    assign status_changed = frame_received | frame_sent | beat_discarded | frame_abandoned | set_in_force;

endmodule
