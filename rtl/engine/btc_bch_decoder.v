// Bounded-distance BCH decoder

module btc_bch_decoder (
    input  wire [5:0] syndrome_one,
    input  wire [5:0] syndrome_three,
    input  wire       single_error,
    output reg  [5:0] locator_one,
    output wire [5:0] locator_two,
    output reg  [1:0] error_count,
    output reg        failure
);

    function automatic [5:0] gf_multiply(input [5:0] left, input [5:0] right);
        reg [10:0] product;
        integer bit_index;
        begin
            product = 11'd0;
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                if (right[bit_index]) begin
                    product = product ^ ({5'd0, left} << bit_index);
                end
            end
            for (bit_index = 10; bit_index >= 6; bit_index = bit_index - 1) begin
                if (product[bit_index]) begin
                    product = product ^ (11'b000_0100_0011 << (bit_index - 6));
                end
            end
            gf_multiply = product[5:0];
        end
    endfunction

    function automatic [5:0] gf_power(input [5:0] base, input integer exponent);
        integer step;
        begin
            gf_power = 6'd1;
            for (step = 0; step < exponent; step = step + 1) begin
                gf_power = gf_multiply(gf_power, base);
            end
        end
    endfunction

    // One root of u^2 + u = x^i for i from 0 to 4, which spans the
    // trace-zero elements, so the solver is linear in c
    function automatic [29:0] solver_columns(input integer unused);
        integer basis;
        integer root;
        reg found;
        begin
            solver_columns = 30'd0;
            for (basis = 0; basis < 5; basis = basis + 1) begin
                found = 1'b0;
                for (root = 0; root < 64; root = root + 1) begin
                    if (!found && (gf_multiply(root[5:0], root[5:0]) ^ root[5:0]) == (6'd1 << basis)) begin
                        solver_columns[6*basis +: 6] = root[5:0];
                        found = 1'b1;
                    end
                end
            end
        end
    endfunction

    localparam [29:0] SOLVER = solver_columns(0);

    function automatic [5:0] quadratic_root(input [5:0] right_side);
        integer basis;
        begin
            quadratic_root = 6'd0;
            for (basis = 0; basis < 5; basis = basis + 1) begin
                if (right_side[basis]) begin
                    quadratic_root = quadratic_root ^ SOLVER[6*basis +: 6];
                end
            end
        end
    endfunction

    // For a fixed S1 the locator X1 = S1 * L(1 + S3 / S1^3) is linear in S3.
    // Each entry holds that map as six columns, its constant term, the
    // trace of S3 / S1^3 as a mask over S3 and S1^3.
    localparam TABLE_ENTRY = 54;

    function automatic [TABLE_ENTRY*64-1:0] decoder_table(input integer unused);
        integer element;
        integer column;
        reg [5:0] inverse_cube;
        reg [5:0] scaled;
        reg [TABLE_ENTRY-1:0] entry;
        begin
            decoder_table = {TABLE_ENTRY*64{1'b0}};
            for (element = 1; element < 64; element = element + 1) begin
                inverse_cube = gf_power(element[5:0], 60);
                entry = {TABLE_ENTRY{1'b0}};
                for (column = 0; column < 6; column = column + 1) begin
                    scaled = gf_multiply(inverse_cube, 6'd1 << column);
                    entry[6*column +: 6] = gf_multiply(element[5:0], quadratic_root(scaled));
                    entry[42+column] = scaled[5];
                end
                entry[36 +: 6] = gf_multiply(element[5:0], quadratic_root(6'd1));
                entry[48 +: 6] = gf_power(element[5:0], 3);
                decoder_table[TABLE_ENTRY*element +: TABLE_ENTRY] = entry;
            end
        end
    endfunction

    localparam [TABLE_ENTRY*64-1:0] TABLE = decoder_table(0);

    // Select the entry with a one-hot decode, so that synthesis keeps the
    // table behind the syndrome register instead of taking it for a ROM
    wire [63:0] line = 64'd1 << syndrome_one;
    reg  [TABLE_ENTRY-1:0] entry;
    integer element;
    always @(*) begin
        entry = {TABLE_ENTRY{1'b0}};
        for (element = 0; element < 64; element = element + 1) begin
            entry = entry | ({TABLE_ENTRY{line[element]}} & TABLE[TABLE_ENTRY*element +: TABLE_ENTRY]);
        end
    end
    wire [5:0] cube = entry[48 +: 6];
    wire       trace = ^(entry[42 +: 6] & syndrome_three);

    reg [5:0] double_locator;
    integer column;
    always @(*) begin
        double_locator = entry[36 +: 6];
        for (column = 0; column < 6; column = column + 1) begin
            double_locator = double_locator ^ ({6{syndrome_three[column]}} & entry[6*column +: 6]);
        end
    end

    // Classify the syndrome
    wire syndrome_zero = syndrome_one == 6'd0;
    always @(*) begin
        locator_one = syndrome_one;
        error_count = 2'd1;
        failure = 1'b0;
        if (syndrome_zero) begin
            error_count = 2'd0;
            failure = !single_error && syndrome_three != 6'd0;
        end else if (!single_error && syndrome_three != cube) begin
            locator_one = double_locator;
            error_count = 2'd2;
            failure = trace;
        end
    end

    assign locator_two = locator_one ^ syndrome_one;

endmodule
