// Status crossing, core side

module btc_status_sender (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fabric_running,
    input  wire [87:0] status,
    input  wire        status_changed,
    output wire [87:0] snapshot,
    output wire        status_request,
    input  wire        status_acknowledge
);

    wire acknowledge_seen;

    reg [87:0] held;
    reg        dirty;
    reg        loaded;
    reg        request;

    // Synchronize the acknowledge
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(status_acknowledge),
        .q(acknowledge_seen)
    );

    // Load a snapshot when the status has changed and the handshake is idle
    // A fabric reset clears the fabric's copy, so the status counts as
    // changed until the fabric is running again.
    wire load = dirty & !loaded & !request & !acknowledge_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 88'd0;
            dirty <= 1'b1;
            loaded <= 1'b0;
            request <= 1'b0;
        end else begin
            if (load) begin
                held <= status;
            end
            dirty <= status_changed | !fabric_running | (dirty & !load);
            loaded <= load;
            if (loaded) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    assign snapshot = held;
    assign status_request = request;

endmodule
