// Output word assembler

module btc_assembler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        chunk_valid,
    input  wire [63:0] chunk_data,
    input  wire [6:0]  chunk_length,
    input  wire        chunk_end,
    output wire        chunk_ready,
    output wire        word_take,
    output reg         word_valid,
    output reg  [31:0] word_data,
    output reg         word_sof,
    output reg         word_last,
    input  wire        can_send
);

    // Bit accumulator
    // Stream bit n of the frame sits at acc[n - sent], and every bit at or
    // above fill is 0, so the last word of a frame comes out zero-padded.
    reg [95:0] acc;
    reg [6:0]  fill;
    reg        flushing;
    reg        first;

    wire full_word = (fill >= 7'd32);
    wire emit = can_send && (full_word || (flushing && (fill != 7'd0)));
    wire final_word = flushing && (fill <= 7'd32);
    wire [6:0]  fill_after = emit ? (full_word ? fill - 7'd32 : 7'd0) : fill;
    wire [95:0] acc_after = emit ? {32'd0, acc[95:32]} : acc;
    wire        accept = chunk_valid && !flushing && (fill_after <= 7'd32);
    wire [95:0] chunk_placed = {32'd0, chunk_data} << fill_after[5:0];

    assign chunk_ready = accept;
    assign word_take = emit;

    // Append chunks and drop sent words
    always @(posedge clk) begin
        if (!rst_n) begin
            acc <= 96'd0;
            fill <= 7'd0;
        end else if (accept) begin
            acc <= acc_after | chunk_placed;
            fill <= fill_after + chunk_length;
        end else begin
            acc <= acc_after;
            fill <= fill_after;
        end
    end

    // Close the frame after its last chunk
    always @(posedge clk) begin
        if (!rst_n) begin
            flushing <= 1'b0;
        end else if (accept && chunk_end) begin
            flushing <= 1'b1;
        end else if (emit && final_word) begin
            flushing <= 1'b0;
        end
    end

    // Mark the first and last word of each frame
    always @(posedge clk) begin
        if (!rst_n) begin
            first <= 1'b1;
        end else if (emit) begin
            first <= final_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= emit;
        end
    end

    always @(posedge clk) begin
        if (emit) begin
            word_data <= acc[31:0];
            word_sof <= first;
            word_last <= final_word;
        end
    end

endmodule
