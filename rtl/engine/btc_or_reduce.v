// OR of equal-width terms

module btc_or_reduce #(
    parameter WIDTH = 8,
    parameter COUNT = 2
) (
    input  wire [WIDTH*COUNT-1:0] terms,
    output wire [WIDTH-1:0]       result
);

    wire [WIDTH*(COUNT+1)-1:0] partial;

    assign partial[WIDTH-1:0] = {WIDTH{1'b0}};

    genvar index;
    generate
        for (index = 0; index < COUNT; index = index + 1) begin : g_term
            assign partial[WIDTH*(index+1) +: WIDTH] = partial[WIDTH*index +: WIDTH] | terms[WIDTH*index +: WIDTH];
        end
    endgenerate

    assign result = partial[WIDTH*COUNT +: WIDTH];

endmodule
