// Table shadow register entry

module btc_table_entry #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire [WIDTH-1:0] value,
    output wire [WIDTH-1:0] next_value
);

    reg [WIDTH-1:0] stored;

    assign next_value = write_enable ? write_data : stored;

    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= RESET_VALUE;
        end else begin
            stored <= next_value;
        end
    end

    assign value = stored;

endmodule
