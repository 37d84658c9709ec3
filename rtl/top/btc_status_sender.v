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
    // The chain follows the fabric's acknowledge through a core reset, so
    // that the first load after the reset waits until the fabric has
    // answered the dropped request.
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_acknowledge_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(status_acknowledge),
        .q(acknowledge_seen)
    );

    // Load a snapshot when the status has changed and the handshake is idle
    // A fabric reset clears the fabric's copy, so the status counts as
    // changed until the fabric is running again.
    wire load = dirty & !loaded & !request & !acknowledge_seen;

    // Hold the snapshot through a core reset
    // The reset drops the request, but the fabric may already have seen it
    // and take its copy up to three hclk cycles later, so the snapshot keeps
    // its value until the first load after the reset, which the reset marks
    // as due. The snapshot is always loaded before a request first rises.
    always @(posedge clk) begin
        if (rst_n & load) begin
            held <= status;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            dirty <= 1'b1;
            loaded <= 1'b0;
            request <= 1'b0;
        end else begin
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
