// SISO unit testbench

module btc_siso_unit_tb;

    parameter PATTERNS_PER_CYCLE = 4;

    localparam CYCLES = (16 + PATTERNS_PER_CYCLE - 1) / PATTERNS_PER_CYCLE;
    localparam MAX_CODEWORDS = 8192;
    localparam PASSES = 3;
    localparam REPORT_LIMIT = 20;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    // Vectors
    reg [31:0]  count_file [0:0];
    reg [319:0] in_file [0:MAX_CODEWORDS-1];
    reg [19:0]  param_file [0:MAX_CODEWORDS-1];
    reg [255:0] extrinsic_file [0:MAX_CODEWORDS-1];
    reg [63:0]  decision_file [0:MAX_CODEWORDS-1];
    integer codewords;

    // Device under test
    reg          in_valid = 1'b0;
    wire         in_ready;
    reg  [319:0] in_value = 320'd0;
    reg          in_code = 1'b0;
    reg  [7:0]   in_alpha = 8'd0;
    reg  [6:0]   in_beta = 7'd0;
    wire         out_valid;
    wire [255:0] out_extrinsic;
    wire [63:0]  out_decision;

    btc_siso #(
        .PATTERNS_PER_CYCLE (PATTERNS_PER_CYCLE)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_value      (in_value),
        .in_code       (in_code),
        .in_alpha      (in_alpha),
        .in_beta       (in_beta),
        .out_valid     (out_valid),
        .out_extrinsic (out_extrinsic),
        .out_decision  (out_decision)
    );

    // Scoreboard state
    integer cycle = 0;
    integer sent = 0;
    integer received = 0;
    integer failed_codewords = 0;
    integer reported = 0;
    integer errors = 0;
    integer pass_index = 0;
    integer last_take = -1;
    integer latency = -1;
    integer take_cycle [0:MAX_CODEWORDS-1];
    reg     feeding = 1'b0;
    reg     held_high = 1'b0;
    reg [31:0] random_state = 32'h1234_5678;

    function automatic [31:0] next_random(input [31:0] state);
        begin
            next_random = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        end
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drive codewords, back to back in pass 0, with short gaps in pass 1 and
    // long ones in pass 2
    always @(posedge clk) begin
        if (in_valid && in_ready) begin
            if (held_high && last_take >= 0 && cycle - last_take != CYCLES) begin
                $display("ERROR: codeword %0d taken %0d cycles after the one before, expected %0d", sent, cycle - last_take, CYCLES);
                errors = errors + 1;
            end
            take_cycle[sent % MAX_CODEWORDS] = cycle;
            last_take = cycle;
            sent = sent + 1;
        end
        random_state = next_random(random_state);
        if (feeding && sent < codewords) begin
            if (pass_index == 0 || (in_valid && !in_ready) || (pass_index == 1 ? random_state[2:0] != 3'd0 : random_state[0])) begin
                in_valid <= 1'b1;
                in_value <= in_file[sent];
                in_code <= param_file[sent][16];
                in_alpha <= param_file[sent][15:8];
                in_beta <= param_file[sent][6:0];
            end else begin
                in_valid <= 1'b0;
                in_value <= {10{random_state}};
            end
        end else begin
            in_valid <= 1'b0;
        end
    end

    // Check every output codeword
    integer position;
    integer latency_now;
    reg     wrong;
    always @(posedge clk) begin
        if (out_valid) begin
            latency_now = cycle - take_cycle[received % MAX_CODEWORDS];
            if (latency < 0) begin
                latency = latency_now;
            end else if (latency_now != latency) begin
                $display("ERROR: codeword %0d latency %0d, earlier %0d", received, latency_now, latency);
                errors = errors + 1;
            end
            wrong = 1'b0;
            for (position = 0; position < 64; position = position + 1) begin
                if (out_extrinsic[4*position +: 4] !== extrinsic_file[received][4*position +: 4]) begin
                    wrong = 1'b1;
                    if (reported < REPORT_LIMIT) begin
                        $display("MISMATCH pass %0d codeword %0d position %0d: extrinsic %0d, expected %0d", pass_index, received, position,
                                 $signed(out_extrinsic[4*position +: 4]), $signed(extrinsic_file[received][4*position +: 4]));
                        reported = reported + 1;
                    end
                end
                if (out_decision[position] !== decision_file[received][position]) begin
                    wrong = 1'b1;
                    if (reported < REPORT_LIMIT) begin
                        $display("MISMATCH pass %0d codeword %0d position %0d: decision %0d, expected %0d", pass_index, received, position,
                                 out_decision[position], decision_file[received][position]);
                        reported = reported + 1;
                    end
                end
            end
            if (wrong) begin
                failed_codewords = failed_codewords + 1;
            end
            received = received + 1;
        end
    end

    // Run the passes
    string cases;
    integer pass_failed;
    initial begin
        if (!$value$plusargs("cases=%s", cases)) begin
            cases = "tests/cases/siso";
        end
        count_file[0] = 32'hffff_ffff;
        $readmemh({cases, "/count.hex"}, count_file);
        codewords = count_file[0];
        if (codewords <= 0 || codewords > MAX_CODEWORDS) begin
            $display("FAIL: no readable codeword count in %s", cases);
            $finish;
        end
        $readmemh({cases, "/in.hex"}, in_file, 0, codewords - 1);
        $readmemh({cases, "/param.hex"}, param_file, 0, codewords - 1);
        $readmemh({cases, "/out_e.hex"}, extrinsic_file, 0, codewords - 1);
        $readmemh({cases, "/out_d.hex"}, decision_file, 0, codewords - 1);
        $display("SISO unit bench: P = %0d, %0d codewords from %s", PATTERNS_PER_CYCLE, codewords, cases);

        for (pass_index = 0; pass_index < PASSES; pass_index = pass_index + 1) begin
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            rst_n <= 1'b1;
            sent = 0;
            received = 0;
            last_take = -1;
            pass_failed = failed_codewords;
            held_high = pass_index == 0;
            @(posedge clk);
            feeding = 1'b1;
            while (received < codewords && cycle < 200 * codewords + 100000) begin
                @(posedge clk);
            end
            feeding = 1'b0;
            if (received < codewords) begin
                $display("ERROR: pass %0d timed out after %0d of %0d codewords", pass_index, received, codewords);
                errors = errors + 1;
            end
            $display("pass %0d (%s): %0d codewords, %0d mismatching, latency %0d cycles", pass_index,
                     (pass_index == 0) ? "back to back" : (pass_index == 1) ? "short gaps" : "long gaps", received, failed_codewords - pass_failed, latency);
            repeat (30) @(posedge clk);
        end

        if (failed_codewords == 0 && errors == 0) begin
            $display("PASS: %0d codewords in %0d passes, P = %0d, latency %0d cycles, %0d cycles per codeword",
                     codewords, PASSES, PATTERNS_PER_CYCLE, latency, CYCLES);
        end else begin
            $display("FAIL: %0d mismatching codewords, %0d other errors, P = %0d", failed_codewords, errors, PATTERNS_PER_CYCLE);
        end
        $finish;
    end

endmodule
