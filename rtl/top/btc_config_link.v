// Table broadcast link

module btc_config_link (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_valid,
    input  wire        cfg_bank,
    input  wire [6:0]  cfg_addr,
    input  wire [7:0]  cfg_data,
    output wire [3:0]  engine_valid,
    output wire [3:0]  engine_bank,
    output wire [27:0] engine_addr,
    output wire [31:0] engine_data
);

    reg       source_valid;
    reg       source_bank;
    reg [6:0] source_addr;
    reg [7:0] source_data;

    // Register the broadcast at its source
    always @(posedge clk) begin
        if (!rst_n) begin
            source_valid <= 1'b0;
            source_bank <= 1'b0;
            source_addr <= 7'd0;
            source_data <= 8'd0;
        end else begin
            source_valid <= cfg_valid;
            source_bank <= cfg_bank;
            source_addr <= cfg_addr;
            source_data <= cfg_data;
        end
    end

    // Register it again beside each engine
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_engine
            reg       valid;
            reg       bank;
            reg [6:0] addr;
            reg [7:0] data;

            // Keep one copy per engine
            // The copies are marked keep because they hold equal data, and
            // synthesis would merge them into one set that can only be
            // placed between the engines.
            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    bank <= 1'b0;
                    addr <= 7'd0;
                    data <= 8'd0;
                end else begin
                    valid <= source_valid;
                    bank <= source_bank;
                    addr <= source_addr;
                    data <= source_data;
                end
            end

            assign engine_valid[e] = valid;
            assign engine_bank[e] = bank;
            assign engine_addr[7 * e +: 7] = addr;
            assign engine_data[8 * e +: 8] = data;
        end
    endgenerate

endmodule
