// Engine decision link

module btc_decision_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read,
    input  wire [5:0]  read_addr,
    output reg         far_valid,
    output reg  [63:0] far_data,
    input  wire        release_request,
    output reg         valid_seen,
    output reg         dec_rd_en,
    output reg  [5:0]  dec_rd_addr,
    input  wire [63:0] dec_rd_data,
    input  wire        dec_valid,
    output reg         dec_release
);

    reg        read_near;
    reg [5:0]  addr_near;
    reg        release_near;
    reg [2:0]  read_delay;
    reg        held_far;

    // Register the requests at the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            read_near <= 1'b0;
            release_near <= 1'b0;
        end else begin
            read_near <= read;
            release_near <= release_request;
        end
    end

    always @(posedge clk) begin
        if (read) begin
            addr_near <= read_addr;
        end
    end

    // Register them again at the engine
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_rd_en <= 1'b0;
            dec_rd_addr <= 6'd0;
            dec_release <= 1'b0;
        end else begin
            dec_rd_en <= read_near;
            dec_rd_addr <= addr_near;
            dec_release <= release_near;
        end
    end

    // Capture each decision word three cycles after its read
    // The reader registers the word again at the centre.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_delay <= 3'd0;
            far_valid <= 1'b0;
            held_far <= 1'b0;
        end else begin
            read_delay <= {read_delay[1:0], dec_rd_en};
            far_valid <= read_delay[2];
            held_far <= dec_valid;
        end
    end

    always @(posedge clk) begin
        if (read_delay[2]) begin
            far_data <= dec_rd_data;
        end
    end

    // Return dec_valid to the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_seen <= 1'b0;
        end else begin
            valid_seen <= held_far;
        end
    end

endmodule
