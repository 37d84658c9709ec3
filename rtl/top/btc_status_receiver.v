// Status crossing, fabric side

module btc_status_receiver (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        status_request,
    input  wire [87:0] snapshot,
    output wire        status_acknowledge,
    output wire [87:0] status_copy
);

    wire request_seen;

    reg [87:0] copy;
    reg        acknowledge;

    // Synchronize the request
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_request_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(status_request),
        .q(request_seen)
    );

    // Capture the snapshot once per request
    wire capture = request_seen & !acknowledge;

    always @(posedge hclk) begin
        if (!hresetn) begin
            copy <= 88'd0;
            acknowledge <= 1'b0;
        end else begin
            if (capture) begin
                copy <= snapshot;
            end
            acknowledge <= request_seen;
        end
    end

    assign status_acknowledge = acknowledge;
    assign status_copy = copy;

endmodule
