// Link credit counter

module btc_credit_counter #(
    parameter DEPTH = 4
) (
    input  wire clk,
    input  wire rst_n,
    input  wire send,
    input  wire credit,
    output wire can_send,
    output wire all_returned
);

    reg [2:0] count;
    reg       returned;

    // Register the returning credit at the near end
    always @(posedge clk) begin
        if (!rst_n) begin
            returned <= 1'b0;
        end else begin
            returned <= credit;
        end
    end

    // A returned credit may be spent in the cycle it arrives
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= DEPTH;
        end else if (send && !returned) begin
            count <= count - 3'd1;
        end else if (returned && !send) begin
            count <= count + 3'd1;
        end
    end

    assign can_send = (count != 3'd0) || returned;
    assign all_returned = (count == DEPTH);

endmodule
