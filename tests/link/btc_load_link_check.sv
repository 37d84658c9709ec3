// Load link proof harness

module btc_load_link_check (
    input wire         clk,
    input wire         want,
    input wire         level_choice,
    input wire [127:0] data_choice,
    input wire [6:0]   addr_choice,
    input wire         bank_choice,
    input wire [1:0]   ld_ready,
    input wire         pick
);

    localparam integer DEPTH = 4;

    reg         started = 1'b0;
    wire        rst_n = started;
    wire        take;
    reg         send = 1'b0;
    reg  [127:0] send_data;
    reg  [6:0]  send_addr;
    reg         send_level;
    reg         send_bank;
    wire        can_send;
    wire [1:0]  engine_free;
    wire [1:0]  ld_valid;
    wire [13:0] ld_addr;
    wire [255:0] ld_data;
    wire [1:0]  ld_bank;

    btc_load_link #(
        .DEPTH(DEPTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .take(take),
        .send(send),
        .send_data(send_data),
        .send_addr(send_addr),
        .send_level(send_level),
        .send_bank(send_bank),
        .can_send(can_send),
        .engine_free(engine_free),
        .ld_valid(ld_valid),
        .ld_ready(ld_ready),
        .ld_addr(ld_addr),
        .ld_data(ld_data),
        .ld_bank(ld_bank)
    );

    // Reset in the first cycle only
    always @(posedge clk) begin
        started <= 1'b1;
    end

    // Send as the demapper does
    // A credit is taken only while can_send is high, and the beat leaves the
    // send registers one cycle later. The level of each beat is free, so the
    // two engines' beats may interleave in any order.
    assign take = rst_n && want && can_send;

    always @(posedge clk) begin
        if (!rst_n) begin
            send <= 1'b0;
        end else begin
            send <= take;
        end
        if (take) begin
            send_data <= data_choice;
            send_addr <= addr_choice;
            send_level <= level_choice;
            send_bank <= bank_choice;
        end
    end

    wire [135:0] sent_beat = {send_bank, send_addr, send_data};
    wire [1:0]   popped = ld_valid & ld_ready;
    wire [135:0] head [0:1];
    assign head[0] = {ld_bank[0], ld_addr[6:0], ld_data[127:0]};
    assign head[1] = {ld_bank[1], ld_addr[13:7], ld_data[255:128]};

    // Count the beats owed to each engine
    reg [3:0] owed [0:1];
    initial begin
        owed[0] = 4'd0;
        owed[1] = 4'd0;
    end

    integer e;
    always @(posedge clk) begin
        for (e = 0; e < 2; e = e + 1) begin
            if (!rst_n) begin
                owed[e] <= 4'd0;
            end else begin
                owed[e] <= owed[e] + (send && send_level == e) - popped[e];
            end
        end
    end

    // Follow one beat that the solver picks
    reg         tracking = 1'b0;
    reg         tracked_engine;
    reg [135:0] tracked_beat;
    reg [3:0]   ahead;

    always @(posedge clk) begin
        if (!rst_n) begin
            tracking <= 1'b0;
        end else if (!tracking && send && pick) begin
            tracking <= 1'b1;
            tracked_engine <= send_level;
            tracked_beat <= sent_beat;
            ahead <= owed[send_level] - popped[send_level];
        end else if (tracking && popped[tracked_engine]) begin
            if (ahead == 4'd0) begin
                tracking <= 1'b0;
            end else begin
                ahead <= ahead - 4'd1;
            end
        end
    end

    // Count idle cycles and cycles of prompt takes
    reg [3:0] idle = 4'd0;
    reg [3:0] ready_run = 4'd0;
    reg [1:0] ready_last = 2'b00;
    reg [1:0] ready_before = 2'b00;

    always @(posedge clk) begin
        if (!rst_n || take || send || popped != 2'b00) begin
            idle <= 4'd0;
        end else if (idle != 4'd15) begin
            idle <= idle + 4'd1;
        end
        if (!rst_n || (ld_ready | ~ld_valid) != 2'b11) begin
            ready_run <= 4'd0;
        end else if (ready_run != 4'd15) begin
            ready_run <= ready_run + 4'd1;
        end
        ready_last <= rst_n ? ld_ready : 2'b00;
        ready_before <= rst_n ? ready_last : 2'b00;
    end

    integer f;
    always @(*) begin
        if (rst_n) begin
            for (f = 0; f < 2; f = f + 1) begin
                // Offer a beat exactly while one is owed
                assert (ld_valid[f] == (owed[f] != 4'd0));
                assert (owed[f] <= DEPTH);

                // Keep the engine free while the link holds any beat
                if (engine_free[f]) begin
                    assert (owed[0] == 4'd0 && owed[1] == 4'd0 && !send);
                    assert (ready_before[f]);
                end

                // Free the engine once the link has been idle long enough
                if (idle >= 4'd11 && owed[0] == 4'd0 && owed[1] == 4'd0) begin
                    assert (engine_free[f] == ready_before[f]);
                end
            end

            // Show the followed beat, bit-exact, at its own engine in its turn
            if (tracking && ahead == 4'd0 && ld_valid[tracked_engine]) begin
                assert (head[tracked_engine] == tracked_beat);
            end
            if (tracking) begin
                assert (ahead < owed[tracked_engine]);
            end

            // Keep a credit ready while every offered beat is taken at once
            if (ready_run >= 4'd2) begin
                assert (can_send);
            end
        end
    end

    // Tie the link's own state to the reference
    // These lemmas let the induction start from any state that they allow,
    // so the claims above hold at every depth and not only near reset.
    localparam [4:0] FULL = DEPTH;
    wire [4:0] in_flight = {2'b00, dut.credits} + dut.returned[0] + dut.returned[1]
                         + dut.g_engine[0].credit_far + dut.g_engine[1].credit_far
                         + {2'b00, dut.g_engine[0].count} + {2'b00, dut.g_engine[1].count} + send;

    always @(*) begin
        if (rst_n) begin
            assert (in_flight == FULL);
            assert (dut.ready_near == ready_before);
            if (idle >= 4'd1) begin
                assert (dut.g_engine[0].credit_far == 1'b0 && dut.g_engine[1].credit_far == 1'b0);
            end
            if (idle >= 4'd2) begin
                assert (dut.returned == 2'b00);
            end
            if (idle >= 4'd2 && owed[0] == 4'd0 && owed[1] == 4'd0) begin
                assert (dut.quiet >= ((idle >= 4'd9) ? 3'd7 : idle[2:0] - 3'd2));
            end
        end
    end

    genvar g, i;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_lemma
            wire [DEPTH-1:0] write_select = dut.g_engine[g].write_select;
            wire [DEPTH-1:0] read_select = dut.g_engine[g].read_select;
            wire [2:0]       count = dut.g_engine[g].count;
            reg  [1:0]       write_index;
            reg  [1:0]       read_index;
            reg  [135:0]     entry [0:DEPTH-1];

            for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
                always @(*) entry[i] = dut.g_engine[g].g_entry[i].beat;
            end

            integer j;
            always @(*) begin
                write_index = 2'd0;
                read_index = 2'd0;
                for (j = 0; j < DEPTH; j = j + 1) begin
                    if (write_select[j]) write_index = j;
                    if (read_select[j]) read_index = j;
                end
            end

            always @(*) begin
                if (rst_n) begin
                    assert (write_select != 0 && (write_select & (write_select - 1)) == 0);
                    assert (read_select != 0 && (read_select & (read_select - 1)) == 0);
                    assert ({1'b0, count} == owed[g]);
                    assert (write_index == read_index + count[1:0]);
                    assert (dut.g_engine[g].valid == (count != 3'd0));
                    assert (dut.g_engine[g].ready_seen == ready_last[g]);
                    if (tracking && tracked_engine == g) begin
                        assert (entry[read_index + ahead[1:0]] == tracked_beat);
                    end
                end
            end
        end
    endgenerate

endmodule
