// 256x256 single-port memory model

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];

    // Write the whole word, or read it
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
