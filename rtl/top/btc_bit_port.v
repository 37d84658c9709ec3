// Bit port

module btc_bit_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        word_valid,
    input  wire [31:0] word_data,
    input  wire        word_sof,
    input  wire        word_last,
    output wire        credit,
    output wire        bit_valid,
    input  wire        bit_ready,
    output wire [31:0] bit_data,
    output wire        bit_sof,
    output wire        bit_last,
    output reg         frame_sent
);

    wire [33:0] word;

    // Buffer words beside the port
    // The output register is the head of the buffer, so every output is a
    // flop and bit_ready only steers local logic.
    btc_link_fifo #(
        .WIDTH(34),
        .DEPTH(4),
        .CLEAR_DATA(1'b1)
    ) u_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(word_valid),
        .in_data({word_last, word_sof, word_data}),
        .out_valid(bit_valid),
        .out_data(word),
        .out_ready(bit_ready),
        .credit(credit)
    );

    assign bit_data = word[31:0];
    assign bit_sof = word[32];
    assign bit_last = word[33];

    // Count frames as their last word is taken
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_sent <= 1'b0;
        end else begin
            frame_sent <= bit_valid && bit_ready && bit_last;
        end
    end

endmodule
