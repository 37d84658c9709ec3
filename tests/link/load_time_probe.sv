// Load time probe

module btc_load_time_probe (
    input wire        clk,
    input wire        rst_n,
    input wire        take,
    input wire [1:0]  ld_valid,
    input wire [1:0]  ld_ready,
    input wire [13:0] ld_addr
);

    integer cycle = 0;
    integer start = 0;
    integer taken = 0;
    integer loads [0:1];
    integer shortest [0:1];
    integer longest [0:1];
    string  scope;

    initial begin
        scope = $sformatf("%m");
        for (int e = 0; e < 2; e++) begin
            loads[e] = 0;
            shortest[e] = 1 << 30;
            longest[e] = 0;
        end
    end

    // Time each block from its first credit taken to its beat 127 taken
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            taken <= 0;
        end else begin
            if (take) begin
                if (taken == 0) begin
                    start <= cycle;
                end
                taken <= taken + 1;
            end
            for (int e = 0; e < 2; e++) begin
                if (ld_valid[e] && ld_ready[e] && ld_addr[7 * e +: 7] == 7'd127) begin
                    loads[e] <= loads[e] + 1;
                    if (cycle - start + 1 < shortest[e]) shortest[e] <= cycle - start + 1;
                    if (cycle - start + 1 > longest[e]) longest[e] <= cycle - start + 1;
                    taken <= take ? 1 : 0;
                    if (take) begin
                        start <= cycle;
                    end
                end
            end
        end
    end

    // Report each level of the side
    // The lines start with FIGURE, so the bench script prints them and still
    // takes BENCH PASS as the last line.
    final begin
        for (int e = 0; e < 2; e++) begin
            if (loads[e] > 0) begin
                $display("FIGURE load_cycles %s level %0d: %0d blocks, %0d to %0d cycles", scope, e + 1, loads[e], shortest[e], longest[e]);
            end
        end
    end

endmodule

bind btc_load_link btc_load_time_probe u_load_time_probe (.*);
