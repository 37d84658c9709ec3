// Codeword field hold chain

module btc_siso_hold #(
    parameter WIDTH        = 1,
    parameter SOURCE_FIRST = 1,
    parameter FINAL        = 1,
    parameter STEP         = 4,
    parameter TOKENS       = 32
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [TOKENS-1:0] token,
    input  wire [WIDTH-1:0]  source,
    output wire [WIDTH-1:0]  held
);

    // Count the copies needed to bridge from the source window to the final load
    localparam SOURCE_LAST = SOURCE_FIRST + STEP - 1;
    localparam COPIES = (FINAL <= SOURCE_LAST) ? 1 : 1 + (FINAL - SOURCE_LAST + STEP - 1) / STEP;
    localparam FIRST_LOAD = FINAL - (COPIES - 1) * STEP;

    wire [WIDTH*(COPIES+1)-1:0] chain;
    assign chain[WIDTH-1:0] = source;

    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            localparam LOAD = FIRST_LOAD + copy * STEP;
            reg [WIDTH-1:0] value;

            // Reset loads zero through the enable, so the bank can be clock gated
            wire load = !rst_n | token[LOAD];
            always @(posedge clk) begin
                if (load) begin
                    value <= rst_n ? chain[WIDTH*copy +: WIDTH] : {WIDTH{1'b0}};
                end
            end

            assign chain[WIDTH*(copy+1) +: WIDTH] = value;
        end
    endgenerate

    assign held = chain[WIDTH*COPIES +: WIDTH];

endmodule
