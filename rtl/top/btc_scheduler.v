// Frame scheduler

module btc_scheduler (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       tables_valid,
    output reg        tables_ready,
    input  wire       frame_stored,
    output reg        demap_start,
    output reg        demap_level,
    output reg  [2:0] demap_slot,
    output reg        demap_bank,
    input  wire       demap_done,
    input  wire       frame_bind,
    input  wire       bank_in_force,
    output reg        slicer_start,
    output reg  [2:0] slicer_slot,
    input  wire       slicer_done,
    input  wire       slicer_decisions_read,
    input  wire       slicer_frame_read,
    input  wire [3:0] dec_valid_seen,
    input  wire [3:0] engine_free,
    output reg  [3:0] dec_release,
    output reg        frame_free,
    output reg        frame_free_bank,
    output reg        slot_release
);

    // Frames waiting for each stage
    // Every stage takes the frames in order, so each keeps its own slot
    // pointer and a count of the frames that the stage before has finished.
    reg [2:0] level1_count;
    reg [2:0] level1_slot;
    reg [2:0] level2_count;
    reg [2:0] level2_slot;
    reg [2:0] slicer_count;
    reg [2:0] slicer_next;
    reg [5:0] slot_bank;
    reg [3:0] release_pending;
    reg       demap_owned;
    reg       slicer_owned;

    // Ignore dec_valid until it has fallen after a release
    wire [3:0] decisions_ready = dec_valid_seen & ~release_pending;

    wire level2_go = !demap_owned && (level2_count != 3'd0) && decisions_ready[{level2_slot[0], 1'b0}] && engine_free[{level2_slot[0], 1'b1}];
    wire level1_go = !demap_owned && !level2_go && (level1_count != 3'd0) && engine_free[{level1_slot[0], 1'b0}];
    wire slicer_go = !slicer_owned && (slicer_count != 3'd0) && decisions_ready[{slicer_next[0], 1'b1}];
    wire level1_finished = demap_done && !demap_level;
    wire level2_finished = demap_done && demap_level;

    wire [2:0] level1_slot_next = (level1_slot == 3'd5) ? 3'd0 : level1_slot + 3'd1;
    wire [2:0] level2_slot_next = (level2_slot == 3'd5) ? 3'd0 : level2_slot + 3'd1;
    wire [2:0] slicer_slot_next = (slicer_next == 3'd5) ? 3'd0 : slicer_next + 3'd1;

    // Register the table state for the sample port
    always @(posedge clk) begin
        if (!rst_n) begin
            tables_ready <= 1'b0;
        end else begin
            tables_ready <= tables_valid;
        end
    end

    // Queue stored frames for the level-1 pass
    always @(posedge clk) begin
        if (!rst_n) begin
            level1_count <= 3'd0;
            level1_slot <= 3'd0;
        end else begin
            if (frame_stored && !level1_go) begin
                level1_count <= level1_count + 3'd1;
            end else if (level1_go && !frame_stored) begin
                level1_count <= level1_count - 3'd1;
            end
            if (level1_go) begin
                level1_slot <= level1_slot_next;
            end
        end
    end

    // Queue level-1 loads for the level-2 pass
    always @(posedge clk) begin
        if (!rst_n) begin
            level2_count <= 3'd0;
            level2_slot <= 3'd0;
        end else begin
            if (level1_finished && !level2_go) begin
                level2_count <= level2_count + 3'd1;
            end else if (level2_go && !level1_finished) begin
                level2_count <= level2_count - 3'd1;
            end
            if (level2_go) begin
                level2_slot <= level2_slot_next;
            end
        end
    end

    // Start demapper passes, level 2 first
    always @(posedge clk) begin
        if (!rst_n) begin
            demap_owned <= 1'b0;
            demap_start <= 1'b0;
            demap_level <= 1'b0;
            demap_slot <= 3'd0;
            demap_bank <= 1'b0;
        end else begin
            demap_start <= level2_go || level1_go;
            if (level2_go) begin
                demap_owned <= 1'b1;
                demap_level <= 1'b1;
                demap_slot <= level2_slot;
                demap_bank <= slot_bank[level2_slot];
            end else if (level1_go) begin
                demap_owned <= 1'b1;
                demap_level <= 1'b0;
                demap_slot <= level1_slot;
            end else if (demap_done) begin
                demap_owned <= 1'b0;
            end
        end
    end

    // Keep the bank of every frame from its binding
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_bank <= 6'd0;
        end else if (frame_bind) begin
            slot_bank[demap_slot] <= bank_in_force;
        end
    end

    // Queue level-2 loads for the slicer
    always @(posedge clk) begin
        if (!rst_n) begin
            slicer_count <= 3'd0;
            slicer_next <= 3'd0;
        end else begin
            if (level2_finished && !slicer_go) begin
                slicer_count <= slicer_count + 3'd1;
            end else if (slicer_go && !level2_finished) begin
                slicer_count <= slicer_count - 3'd1;
            end
            if (slicer_go) begin
                slicer_next <= slicer_slot_next;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slicer_owned <= 1'b0;
            slicer_start <= 1'b0;
            slicer_slot <= 3'd0;
        end else begin
            slicer_start <= slicer_go;
            if (slicer_go) begin
                slicer_owned <= 1'b1;
                slicer_slot <= slicer_next;
            end else if (slicer_done) begin
                slicer_owned <= 1'b0;
            end
        end
    end

    // Release decisions once they have been read
    // Level-1 decisions go after the level-2 pass, level-2 decisions after
    // the slicer has read them. The frame's bank is then free.
    wire [3:0] level1_release = level2_finished ? (4'd1 << {demap_slot[0], 1'b0}) : 4'd0;
    wire [3:0] level2_release = slicer_decisions_read ? (4'd1 << {slicer_slot[0], 1'b1}) : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_release <= 4'd0;
            release_pending <= 4'd0;
            frame_free <= 1'b0;
            frame_free_bank <= 1'b0;
            slot_release <= 1'b0;
        end else begin
            dec_release <= level1_release | level2_release;
            release_pending <= (release_pending & dec_valid_seen) | level1_release | level2_release;
            frame_free <= slicer_decisions_read;
            frame_free_bank <= slot_bank[slicer_slot];
            slot_release <= slicer_frame_read;
        end
    end

endmodule
