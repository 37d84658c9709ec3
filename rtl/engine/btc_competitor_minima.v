// Per-position competitor minima

module btc_competitor_minima #(
    parameter PATTERNS_PER_CYCLE = 4
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             event_step,
    input  wire                             event_first,
    input  wire [2*PATTERNS_PER_CYCLE-1:0]  event_valid,
    input  wire [12*PATTERNS_PER_CYCLE-1:0] event_label,
    input  wire [14*PATTERNS_PER_CYCLE-1:0] event_value,
    input  wire                             shadow_load,
    output wire [7*64-1:0]                  shadow
);

    // Each event carries the metric of its candidate less the reliability
    // at its position. Events of one cycle never share a position.
    localparam EVENTS = 2 * PATTERNS_PER_CYCLE;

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

    // Predecode each event's label
    wire [8*EVENTS-1:0] low_line;
    wire [8*EVENTS-1:0] high_line;
    genvar index;
    generate
        for (index = 0; index < EVENTS; index = index + 1) begin : g_decode
            assign low_line[8*index +: 8] = 8'd1 << event_label[6*index +: 3];
            assign high_line[8*index +: 8] = {8{event_valid[index]}} & (8'd1 << event_label[6*index+3 +: 3]);
        end
    endgenerate

    // Keep the least value at each position. Reset loads through the
    // enables, so the banks can be clock gated.
    wire least_load = !rst_n | event_step;
    wire held_load = !rst_n | shadow_load;

    genvar position;
    generate
        for (position = 0; position < 63; position = position + 1) begin : g_position
            localparam [5:0] LABEL = position_label(position);
            localparam integer HIGH = LABEL[5:3];
            localparam integer LOW = LABEL[2:0];
            reg [6:0] least;
            reg [6:0] held;
            reg [6:0] value;
            reg       hit;
            integer slot;

            always @(*) begin
                value = 7'd0;
                hit = 1'b0;
                for (slot = 0; slot < EVENTS; slot = slot + 1) begin
                    value = value | ({7{high_line[8*slot+HIGH] & low_line[8*slot+LOW]}} & event_value[7*slot +: 7]);
                    hit = hit | (high_line[8*slot+HIGH] & low_line[8*slot+LOW]);
                end
            end

            wire [6:0] current = event_first ? 7'd127 : least;
            wire [6:0] next = (hit && value < current) ? value : current;

            always @(posedge clk) begin
                if (least_load) begin
                    least <= rst_n ? next : 7'd127;
                end
                if (held_load) begin
                    held <= rst_n ? least : 7'd127;
                end
            end

            assign shadow[7*position +: 7] = held;
        end
    endgenerate

    assign shadow[7*63 +: 7] = 7'd127;

endmodule
