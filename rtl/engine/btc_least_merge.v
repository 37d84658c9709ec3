// Least-reliable list merge

module btc_least_merge #(
    parameter A_LENGTH   = 4,
    parameter B_LENGTH   = 4,
    parameter OUT_LENGTH = 4,
    parameter PAYLOAD    = 6
) (
    input  wire [A_LENGTH*(4+PAYLOAD)-1:0]   list_a,
    input  wire [B_LENGTH*(4+PAYLOAD)-1:0]   list_b,
    output reg  [OUT_LENGTH*(4+PAYLOAD)-1:0] merged
);

    // Both lists are sorted by reliability and list A holds the lower
    // positions, so an entry of B goes first only when it is strictly less
    // reliable. Each rank then follows from one thermometer edge.
    localparam ENTRY = 4 + PAYLOAD;

    reg [A_LENGTH*B_LENGTH-1:0] b_first;
    reg                         select;
    integer i;
    integer j;
    integer k;

    always @(*) begin
        for (i = 0; i < A_LENGTH; i = i + 1) begin
            for (j = 0; j < B_LENGTH; j = j + 1) begin
                b_first[i*B_LENGTH+j] = list_b[ENTRY*j+PAYLOAD +: 4] < list_a[ENTRY*i+PAYLOAD +: 4];
            end
        end

        merged = {OUT_LENGTH*ENTRY{1'b0}};
        for (k = 0; k < OUT_LENGTH; k = k + 1) begin
            for (i = 0; i < A_LENGTH; i = i + 1) begin
                if (k >= i && k - i <= B_LENGTH) begin
                    select = 1'b1;
                    if (k - i > 0) begin
                        select = select & b_first[i*B_LENGTH+k-i-1];
                    end
                    if (k - i < B_LENGTH) begin
                        select = select & !b_first[i*B_LENGTH+k-i];
                    end
                    merged[ENTRY*k +: ENTRY] = merged[ENTRY*k +: ENTRY] | ({ENTRY{select}} & list_a[ENTRY*i +: ENTRY]);
                end
            end
            for (j = 0; j < B_LENGTH; j = j + 1) begin
                if (k >= j && k - j <= A_LENGTH) begin
                    select = 1'b1;
                    if (k - j > 0) begin
                        select = select & !b_first[(k-j-1)*B_LENGTH+j];
                    end
                    if (k - j < A_LENGTH) begin
                        select = select & b_first[(k-j)*B_LENGTH+j];
                    end
                    merged[ENTRY*k +: ENTRY] = merged[ENTRY*k +: ENTRY] | ({ENTRY{select}} & list_b[ENTRY*j +: ENTRY]);
                end
            end
        end
    end

endmodule
