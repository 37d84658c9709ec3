// Table crossing, core side, and bank control

module btc_table_controller (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fabric_running,
    input  wire         table_request,
    input  wire [241:0] committed_set,
    output wire         table_acknowledge,
    input  wire         frame_bind,
    input  wire         frame_free,
    input  wire         frame_free_bank,
    output wire         cfg_valid,
    output wire         cfg_bank,
    output wire [6:0]   cfg_addr,
    output wire [7:0]   cfg_data,
    output wire         tables_valid,
    output wire         bank_in_force,
    output wire         set_in_force
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT_BANK = 3'd1;
    localparam [2:0] SEND = 3'd2;
    localparam [2:0] FLIP = 3'd3;
    localparam [2:0] ACKNOWLEDGE = 3'd4;

    wire request_seen;

    reg [2:0]   state;
    reg [5:0]   entry_index;
    reg [241:0] staged;
    reg         acknowledge;
    reg         bank;
    reg         valid_set;
    reg [2:0]   bank0_frames;
    reg [2:0]   bank1_frames;
    reg         write_valid;
    reg         write_bank;
    reg [6:0]   write_addr;
    reg [7:0]   write_data;

    // Synchronize the request
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(table_request),
        .q(request_seen)
    );

    // Count unfinished frames per bank
    wire bind0 = frame_bind & !bank;
    wire bind1 = frame_bind & bank;
    wire free0 = frame_free & !frame_free_bank;
    wire free1 = frame_free & frame_free_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank0_frames <= 3'd0;
            bank1_frames <= 3'd0;
        end else begin
            if (bind0 & !free0) begin
                bank0_frames <= bank0_frames + 3'd1;
            end else if (free0 & !bind0) begin
                bank0_frames <= bank0_frames - 3'd1;
            end
            if (bind1 & !free1) begin
                bank1_frames <= bank1_frames + 3'd1;
            end else if (free1 & !bind1) begin
                bank1_frames <= bank1_frames - 3'd1;
            end
        end
    end

    wire spare_free = bank ? (bank0_frames == 3'd0) : (bank1_frames == 3'd0);

    // Discard the set on a fabric reset or a dropped request
    // The check runs from the capture to the last entry, which covers the
    // four cycles after the capture because a broadcast takes 33.
    wire abort = !request_seen | !fabric_running;
    wire capture = (state == IDLE) & request_seen;
    wire last_entry = entry_index == 6'd32;
    assign set_in_force = state == FLIP;

    // Step through capture, bank wait, broadcast and acknowledge
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            entry_index <= 6'd0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (capture) begin
                        state <= WAIT_BANK;
                    end
                    entry_index <= 6'd0;
                end
                WAIT_BANK: begin
                    if (abort) begin
                        state <= ACKNOWLEDGE;
                        acknowledge <= 1'b1;
                    end else if (spare_free) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (abort) begin
                        state <= ACKNOWLEDGE;
                        acknowledge <= 1'b1;
                    end else if (last_entry) begin
                        state <= FLIP;
                    end else begin
                        entry_index <= entry_index + 6'd1;
                    end
                end
                FLIP: begin
                    state <= ACKNOWLEDGE;
                    acknowledge <= 1'b1;
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                    acknowledge <= 1'b0;
                end
            endcase
        end
    end

    // Capture the committed copy
    always @(posedge clk) begin
        if (!rst_n) begin
            staged <= 242'd0;
        end else if (capture) begin
            staged <= committed_set;
        end
    end

    // Expand the staged set to table entries
    wire [263:0] staged_bytes;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : alpha
            assign staged_bytes[8 * k +: 8] = staged[8 * k +: 8];
        end
        for (k = 0; k < 16; k = k + 1) begin : beta
            assign staged_bytes[128 + 8 * k +: 8] = {1'b0, staged[128 + 7 * k +: 7]};
        end
    endgenerate

    assign staged_bytes[263:256] = {6'd0, staged[241:240]};

    // Drive the configuration broadcast
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_bank <= 1'b0;
            write_addr <= 7'd0;
            write_data <= 8'd0;
        end else begin
            write_valid <= (state == SEND) & !abort;
            write_bank <= !bank;
            write_addr <= {1'b0, entry_index};
            write_data <= staged_bytes[8 * entry_index +: 8];
        end
    end

    // Put the set in force
    always @(posedge clk) begin
        if (!rst_n) begin
            bank <= 1'b0;
            valid_set <= 1'b0;
        end else if (set_in_force) begin
            bank <= !bank;
            valid_set <= 1'b1;
        end
    end

    assign table_acknowledge = acknowledge;
    assign cfg_valid = write_valid;
    assign cfg_bank = write_bank;
    assign cfg_addr = write_addr;
    assign cfg_data = write_data;
    assign tables_valid = valid_set;
    assign bank_in_force = bank;

endmodule
