// Engine load link

module btc_load_link #(
    parameter DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         take,
    input  wire         send,
    input  wire [127:0] send_data,
    input  wire [6:0]   send_addr,
    input  wire         send_level,
    input  wire         send_bank,
    output wire         can_send,
    output wire [1:0]   engine_free,
    output wire [1:0]   ld_valid,
    input  wire [1:0]   ld_ready,
    output wire [13:0]  ld_addr,
    output wire [255:0] ld_data,
    output wire [1:0]   ld_bank
);

    localparam integer WIDTH = 136;

    wire [WIDTH-1:0] send_beat = {send_bank, send_addr, send_data};
    wire [1:0]       engine_send = {send && send_level, send && !send_level};
    wire [1:0]       credit;
    wire             all_returned;
    reg  [1:0]       returned;
    reg  [2:0]       credits;
    wire [1:0]       ready_far;
    reg  [1:0]       ready_near;
    reg  [2:0]       quiet;

    // Register each engine's beats beside its pins
    // The level picks the engine here, before the long wire, so each far set
    // sees only its own send strobe and the two sets never share an input
    // that synthesis could merge them on. ld_ready moves only the read
    // select, the count, ld_valid and the credit flop. The beats stay in
    // place and leave through a mux whose select is a flop.
    genvar e, i;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_engine
            reg  [DEPTH-1:0]       write_select;
            reg  [DEPTH-1:0]       read_select;
            reg  [2:0]             count;
            reg                    valid;
            reg                    credit_far;
            reg                    ready_seen;
            wire [DEPTH*WIDTH-1:0] terms;
            reg  [WIDTH-1:0]       head;

            wire write = engine_send[e];
            wire pop = valid && ld_ready[e];

            // Write the beats in turn
            for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
                reg [WIDTH-1:0] beat;

                always @(posedge clk) begin
                    if (write && write_select[i]) begin
                        beat <= send_beat;
                    end
                end

                assign terms[WIDTH * i +: WIDTH] = beat & {WIDTH{read_select[i]}};
            end

            // Select the head through an AND-OR mux
            integer k;
            always @(*) begin
                head = {WIDTH{1'b0}};
                for (k = 0; k < DEPTH; k = k + 1) begin
                    head = head | terms[WIDTH * k +: WIDTH];
                end
            end

            // Step the selects and the count
            always @(posedge clk) begin
                if (!rst_n) begin
                    write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
                    read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
                    count <= 3'd0;
                    valid <= 1'b0;
                end else begin
                    if (write) begin
                        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
                    end
                    if (pop) begin
                        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
                    end
                    if (write && !pop) begin
                        count <= count + 3'd1;
                    end else if (pop && !write) begin
                        count <= count - 3'd1;
                    end

                    // Form the next ld_valid from the old count
                    // This keeps ld_ready two gates from the flop, against
                    // eight through the count's adder.
                    valid <= write || count[2] || count[1] || (count[0] && !pop);
                end
            end

            // Return a credit for every beat taken
            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_far <= 1'b0;
                    ready_seen <= 1'b0;
                end else begin
                    credit_far <= pop;
                    ready_seen <= ld_ready[e];
                end
            end

            assign credit[e] = credit_far;
            assign ready_far[e] = ready_seen;
            assign ld_valid[e] = valid;
            assign ld_data[128 * e +: 128] = head[127:0];
            assign ld_addr[7 * e +: 7] = head[134:128];
            assign ld_bank[e] = head[135];
        end
    endgenerate

    // Count the free entries at the centre
    // A credit is taken in the cycle the beat is chosen, one cycle before the
    // beat leaves the centre register, before the demapper's level register
    // shows the new pass. One count therefore serves both far sets, and both
    // may return a credit in the same cycle. A credit comes back four cycles
    // after it was taken when the engine takes the beat at once, so DEPTH = 4
    // carries a beat every cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            returned <= 2'b00;
        end else begin
            returned <= credit;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= DEPTH;
        end else begin
            credits <= credits + {2'b00, returned[0]} + {2'b00, returned[1]} - {2'b00, take};
        end
    end

    assign can_send = (credits != 3'd0) || (returned != 2'b00);
    assign all_returned = (credits == DEPTH);

    // Bring ld_ready back to the centre
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_near <= 2'b00;
        end else begin
            ready_near <= ready_far;
        end
    end

    // Wait until ld_ready has had time to show the last block
    // The engine lowers ld_ready once a complete block waits. A pass starts
    // only if ld_ready is still high seven cycles after the link emptied, so
    // that a waiting engine never holds the demapper in mid-pass.
    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 3'd0;
        end else if (!all_returned || take || send) begin
            quiet <= 3'd0;
        end else if (quiet != 3'd7) begin
            quiet <= quiet + 3'd1;
        end
    end

    assign engine_free = (all_returned && (quiet == 3'd7)) ? ready_near : 2'b00;

endmodule
