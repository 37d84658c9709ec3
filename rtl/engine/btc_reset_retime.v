// Engine reset re-timing

module btc_reset_retime (
    input  wire clk,
    input  wire rst_n,
    output wire retimed_rst_n
);

    reg retimed;

    always @(posedge clk) begin
        if (!rst_n) begin
            retimed <= 1'b0;
        end else begin
            retimed <= 1'b1;
        end
    end

    assign retimed_rst_n = retimed;

endmodule
