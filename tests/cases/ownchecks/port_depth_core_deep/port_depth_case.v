// Port depth case with smp_valid three gates deep

// Keep each gate whole, so that it maps to one cell and the depths are exact.
(* keep_hierarchy *)
module case_and (
    input  wire a,
    input  wire b,
    output wire y
);

    assign y = a & b;

endmodule

module port_depth_case (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       hclk,
    input  wire       smp_valid,
    input  wire [3:0] smp_data,
    output reg        smp_ready,
    output reg  [3:0] bit_data,
    input  wire       ahb_hsel,
    input  wire [3:0] ahb_haddr,
    output reg  [3:0] ahb_hrdata
);

    wire       taken;
    wire       first;
    wire       counted;
    wire [3:1] match;
    wire       selected;
    reg        beat_q;
    reg  [3:0] data_q;
    reg        selected_q;

    // Sample port
    case_and u_taken (.a(smp_valid), .b(smp_ready), .y(taken));
    case_and u_first (.a(taken), .b(data_q[0]), .y(first));
    case_and u_counted (.a(first), .b(data_q[1]), .y(counted));

    always @(posedge clk) begin
        beat_q <= counted;
        data_q <= smp_data;
        smp_ready <= rst_n & !beat_q;
        bit_data <= data_q;
    end

    // Address decode, qualified by hsel last
    case_and u_match1 (.a(ahb_haddr[0]), .b(ahb_haddr[1]), .y(match[1]));
    case_and u_match2 (.a(match[1]), .b(ahb_haddr[2]), .y(match[2]));
    case_and u_match3 (.a(match[2]), .b(ahb_haddr[3]), .y(match[3]));
    case_and u_select (.a(match[3]), .b(ahb_hsel), .y(selected));

    always @(posedge hclk) begin
        selected_q <= selected;
        ahb_hrdata <= {ahb_hrdata[2:0], selected_q};
    end

endmodule
