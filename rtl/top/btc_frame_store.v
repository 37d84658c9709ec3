// Frame store

module btc_frame_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         input_valid,
    input  wire [1:0]   input_memory,
    input  wire [7:0]   input_address,
    input  wire [255:0] input_data,
    input  wire         writeback_valid,
    input  wire [1:0]   writeback_memory,
    input  wire [7:0]   writeback_address,
    input  wire [255:0] writeback_data,
    output wire         writeback_grant,
    input  wire         level2_valid,
    input  wire [1:0]   level2_memory,
    input  wire [7:0]   level2_address,
    output wire         level2_grant,
    input  wire         level1_valid,
    input  wire [1:0]   level1_memory,
    input  wire [7:0]   level1_address,
    output wire         level1_grant,
    input  wire         slicer_valid,
    input  wire [1:0]   slicer_memory,
    input  wire [7:0]   slicer_address,
    output wire         slicer_grant,
    output reg          demap_rvalid,
    output reg  [255:0] demap_rdata,
    output reg          slicer_rvalid,
    output reg  [255:0] slicer_rdata
);

    wire [2:0] writeback_take;
    wire [2:0] level2_take;
    wire [2:0] level1_take;
    wire [2:0] slicer_take;
    wire [2:0] demap_reading;
    wire [2:0] slicer_reading;
    wire [767:0] read_words;

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : g_memory
            reg         ce;
            reg         we;
            reg [7:0]   address;
            reg [255:0] write_word;
            reg         demap_read;
            reg         slicer_read;
            reg         demap_out;
            reg         slicer_out;

            // Arbitrate in fixed priority
            wire input_hit = input_valid && (input_memory == m);
            wire writeback_hit = writeback_valid && (writeback_memory == m);
            wire level2_hit = level2_valid && (level2_memory == m);
            wire level1_hit = level1_valid && (level1_memory == m);
            wire slicer_hit = slicer_valid && (slicer_memory == m);

            assign writeback_take[m] = writeback_hit && !input_hit;
            assign level2_take[m] = level2_hit && !input_hit && !writeback_hit;
            assign level1_take[m] = level1_hit && !input_hit && !writeback_hit && !level2_hit;
            assign slicer_take[m] = slicer_hit && !input_hit && !writeback_hit && !level2_hit && !level1_hit;

            // Register the macro inputs
            always @(posedge clk) begin
                if (!rst_n) begin
                    ce <= 1'b0;
                    we <= 1'b0;
                end else begin
                    ce <= input_hit || writeback_hit || level2_hit || level1_hit || slicer_hit;
                    we <= input_hit || writeback_hit;
                end
            end

            always @(posedge clk) begin
                if (input_hit) begin
                    address <= input_address;
                end else if (writeback_hit) begin
                    address <= writeback_address;
                end else if (level2_hit) begin
                    address <= level2_address;
                end else if (level1_hit) begin
                    address <= level1_address;
                end else if (slicer_hit) begin
                    address <= slicer_address;
                end
            end

            always @(posedge clk) begin
                if (input_hit) begin
                    write_word <= input_data;
                end else if (writeback_hit) begin
                    write_word <= writeback_data;
                end
            end

            // Track which reader owns each read
            always @(posedge clk) begin
                if (!rst_n) begin
                    demap_read <= 1'b0;
                    slicer_read <= 1'b0;
                    demap_out <= 1'b0;
                    slicer_out <= 1'b0;
                end else begin
                    demap_read <= level2_take[m] || level1_take[m];
                    slicer_read <= slicer_take[m];
                    demap_out <= demap_read;
                    slicer_out <= slicer_read;
                end
            end

            assign demap_reading[m] = demap_out;
            assign slicer_reading[m] = slicer_out;

            btc_sram_256x256 u_sram (
                .clk(clk),
                .ce_in(ce),
                .we_in(we),
                .addr_in(address),
                .wd_in(write_word),
                .rd_out(read_words[256 * m +: 256])
            );
        end
    endgenerate

    assign writeback_grant = |writeback_take;
    assign level2_grant = |level2_take;
    assign level1_grant = |level1_take;
    assign slicer_grant = |slicer_take;

    // Register the read data for each reader
    always @(posedge clk) begin
        if (!rst_n) begin
            demap_rvalid <= 1'b0;
            slicer_rvalid <= 1'b0;
        end else begin
            demap_rvalid <= |demap_reading;
            slicer_rvalid <= |slicer_reading;
        end
    end

    always @(posedge clk) begin
        if (demap_reading[0]) begin
            demap_rdata <= read_words[255:0];
        end else if (demap_reading[1]) begin
            demap_rdata <= read_words[511:256];
        end else if (demap_reading[2]) begin
            demap_rdata <= read_words[767:512];
        end
    end

    always @(posedge clk) begin
        if (slicer_reading[0]) begin
            slicer_rdata <= read_words[255:0];
        end else if (slicer_reading[1]) begin
            slicer_rdata <= read_words[511:256];
        end else if (slicer_reading[2]) begin
            slicer_rdata <= read_words[767:512];
        end
    end

endmodule
