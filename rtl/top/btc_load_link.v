// Engine load link

module btc_load_link #(
    parameter DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         take,
    input  wire         send,
    input  wire [127:0] send_data,
    input  wire [6:0]   send_addr,
    input  wire         send_level,
    input  wire         send_bank,
    output wire         can_send,
    output wire [1:0]   engine_free,
    output wire [1:0]   ld_valid,
    input  wire [1:0]   ld_ready,
    output wire [6:0]   ld_addr,
    output wire [127:0] ld_data,
    output wire         ld_bank
);

    wire         credit;
    wire         all_returned;
    wire         head_valid;
    wire [136:0] beat;
    wire         head_level = beat[136];
    reg  [1:0]   ready_far;
    reg  [1:0]   ready_near;
    reg  [2:0]   quiet;

    // Buffer the beats between the two engines of a side
    // The level-1 and level-2 engines of one side sit next to each other,
    // and the demapper loads one block at a time, so they share the buffer.
    // Each beat goes to the engine of its level.
    btc_link_fifo #(
        .WIDTH(137),
        .DEPTH(DEPTH)
    ) u_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(send),
        .in_data({send_level, send_bank, send_addr, send_data}),
        .out_valid(head_valid),
        .out_data(beat),
        .out_ready(ld_ready[head_level]),
        .credit(credit)
    );

    assign ld_valid[0] = head_valid && !head_level;
    assign ld_valid[1] = head_valid && head_level;
    assign ld_data = beat[127:0];
    assign ld_addr = beat[134:128];
    assign ld_bank = beat[135];

    // Count the free entries at the centre
    // A credit is taken in the cycle the beat is chosen, one cycle before
    // the beat leaves the centre register.
    btc_credit_counter #(
        .DEPTH(DEPTH)
    ) u_credits (
        .clk(clk),
        .rst_n(rst_n),
        .send(take),
        .credit(credit),
        .can_send(can_send),
        .all_returned(all_returned)
    );

    // Bring ld_ready back to the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_far <= 2'b00;
            ready_near <= 2'b00;
        end else begin
            ready_far <= ld_ready;
            ready_near <= ready_far;
        end
    end

    // Wait until ld_ready has had time to show the last block
    // The engine lowers ld_ready once a complete block waits. A pass starts
    // only if ld_ready is still high seven cycles after the link emptied, so
    // that a waiting engine never holds the demapper in mid-pass.
    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 3'd0;
        end else if (!all_returned || take || send) begin
            quiet <= 3'd0;
        end else if (quiet != 3'd7) begin
            quiet <= quiet + 3'd1;
        end
    end

    assign engine_free = (all_returned && (quiet == 3'd7)) ? ready_near : 2'b00;

endmodule
