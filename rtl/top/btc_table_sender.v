// Table crossing, fabric side

module btc_table_sender #(
    parameter [241:0] TABLE_RESET = {242{1'b0}}
) (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         core_running,
    input  wire         commit,
    input  wire         commit_hold,
    input  wire [241:0] shadow_set,
    output wire [241:0] committed_set,
    output wire         table_request,
    input  wire         table_acknowledge,
    output wire         commit_pending_next,
    output wire         transfer_busy
);

    wire acknowledge_seen;

    reg [241:0] committed;
    reg         send_needed;
    reg         request;
    reg [1:0]   settle;

    // Synchronize the acknowledge
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_acknowledge_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(table_acknowledge),
        .q(acknowledge_seen)
    );

    // Raise and drop the request
    // The request waits two cycles after the fabric reset, so that the
    // synchronized acknowledge has left its reset value, and it never rises
    // in the data phase of a COMMIT write. A core reset
    // drops the request, so that a commit during the core reset is taken;
    // the core is already in reset when the fabric sees it.
    wire raise = send_needed & !request & !acknowledge_seen & core_running & settle[1] & !commit_hold;
    wire complete = request & acknowledge_seen;

    // Keep the set pending while the core is in reset, because the reset
    // clears the engines' banks and the set must be sent again.
    wire send_next = commit | !core_running | (send_needed & !complete);

    // Show the set pending until the acknowledge has fallen, so that a
    // COMMIT write is refused only while COMMIT_PENDING reads 1.
    assign commit_pending_next = send_next | request | acknowledge_seen;

    always @(posedge hclk) begin
        if (!hresetn) begin
            committed <= TABLE_RESET;
            send_needed <= 1'b1;
            request <= 1'b0;
            settle <= 2'b00;
        end else begin
            if (commit) begin
                committed <= shadow_set;
            end
            send_needed <= send_next;
            if (raise) begin
                request <= 1'b1;
            end else if (complete | !core_running) begin
                request <= 1'b0;
            end
            settle <= {settle[0], 1'b1};
        end
    end

    assign committed_set = committed;
    assign table_request = request;

    // Count the transfer from the cycle in which the request is raised
    assign transfer_busy = raise | request | acknowledge_seen;

endmodule
