// Far-end link buffer

module btc_link_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter CLEAR_DATA = 1'b0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready,
    output reg              credit
);

    // The output register is one of the DEPTH entries, so the far-end
    // outputs come straight from flops.
    localparam integer STORE = DEPTH - 1;
    localparam integer POINTER = (STORE > 2) ? 2 : 1;
    localparam integer LAST_ENTRY = STORE - 1;
    localparam [POINTER-1:0] LAST = LAST_ENTRY[POINTER-1:0];

    reg [WIDTH-1:0]   store [0:STORE-1];
    reg [POINTER-1:0] write_pointer;
    reg [POINTER-1:0] read_pointer;
    reg [2:0]         count;

    wire pop = out_valid && out_ready;
    wire load = !out_valid || pop;
    wire from_store = load && (count != 3'd0);
    wire bypass = load && (count == 3'd0) && in_valid;
    wire push = in_valid && !bypass;

    wire [POINTER-1:0] write_next = (write_pointer == LAST) ? {POINTER{1'b0}} : write_pointer + 1'b1;
    wire [POINTER-1:0] read_next = (read_pointer == LAST) ? {POINTER{1'b0}} : read_pointer + 1'b1;

    // Refill the output register
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= from_store || bypass;
        end
    end

    always @(posedge clk) begin
        if (!rst_n && CLEAR_DATA) begin
            out_data <= {WIDTH{1'b0}};
        end else if (from_store) begin
            out_data <= store[read_pointer];
        end else if (bypass) begin
            out_data <= in_data;
        end
    end

    // Hold the entries behind it
    always @(posedge clk) begin
        if (push) begin
            store[write_pointer] <= in_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER{1'b0}};
            read_pointer <= {POINTER{1'b0}};
            count <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_next;
            end
            if (from_store) begin
                read_pointer <= read_next;
            end
            if (push && !from_store) begin
                count <= count + 3'd1;
            end else if (from_store && !push) begin
                count <= count - 3'd1;
            end
        end
    end

    // Return a credit for every entry taken
    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

endmodule
