// Reliability lookup by locator

module btc_reliability_lookup (
    input  wire [255:0] reliability,
    input  wire [5:0]   locator,
    output reg  [3:0]   value
);

    function automatic [5:0] position_label(input integer position);
        reg [5:0] power;
        integer step;
        begin
            power = 6'd1;
            for (step = 0; step < 62 - position; step = step + 1) begin
                power = {power[4:0], 1'b0} ^ (power[5] ? 6'b00_0011 : 6'b00_0000);
            end
            position_label = (position == 63) ? 6'd0 : power;
        end
    endfunction

    // Predecode the locator in two halves
    wire [7:0] low_line = 8'd1 << locator[2:0];
    wire [7:0] high_line = 8'd1 << locator[5:3];

    // Select the position whose label matches
    reg [5:0] label;
    integer position;
    always @(*) begin
        value = 4'd0;
        for (position = 0; position < 63; position = position + 1) begin
            label = position_label(position);
            value = value | ({4{high_line[label[5:3]] & low_line[label[2:0]]}} & reliability[4*position +: 4]);
        end
    end

endmodule
