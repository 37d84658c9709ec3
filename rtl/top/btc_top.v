// Block turbo decoder top

module btc_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire [31:0] smp_data,
    input  wire        smp_sof,
    output wire        bit_valid,
    input  wire        bit_ready,
    output wire [31:0] bit_data,
    output wire        bit_sof,
    output wire        bit_last,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire        ahb_hmastlock,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        scan_en,
    input  wire [18:0] scan_in,
    output wire [18:0] scan_out
);

    // Control
    wire        core_rst_n;
    wire        cfg_valid;
    wire        cfg_bank;
    wire [6:0]  cfg_addr;
    wire [7:0]  cfg_data;
    wire        tables_valid;
    wire        bank_in_force;
    wire        frame_bind;
    wire        frame_free;
    wire        frame_free_bank;
    wire        frame_stored;
    wire        frame_sent;
    wire        discard_pulse;
    wire        abandon_pulse;

    // Sample path
    wire        tables_ready;
    wire        slot_release;
    wire        beat_valid;
    wire [31:0] beat_data;
    wire        beat_first;
    wire        beat_discarded;
    wire        frame_abandoned;
    wire        input_valid;
    wire [1:0]  input_memory;
    wire [7:0]  input_address;
    wire [255:0] input_data;

    // Frame store requests
    wire         writeback_valid;
    wire [1:0]   writeback_memory;
    wire [7:0]   writeback_address;
    wire [255:0] writeback_data;
    wire         writeback_grant;
    wire         demap_read;
    wire         demap_read_level;
    wire [1:0]   demap_read_memory;
    wire [7:0]   demap_read_address;
    wire         level2_grant;
    wire         level1_grant;
    wire         slicer_read;
    wire [1:0]   slicer_read_memory;
    wire [7:0]   slicer_read_address;
    wire         slicer_grant;
    wire         demap_rvalid;
    wire [255:0] demap_rdata;
    wire         slicer_rvalid;
    wire [255:0] slicer_rdata;

    // Scheduling
    wire        demap_start;
    wire        demap_level;
    wire [2:0]  demap_slot;
    wire        demap_bank;
    wire        demap_done;
    wire        slicer_start;
    wire [2:0]  slicer_slot;
    wire        slicer_done;
    wire        slicer_decisions_read;
    wire        slicer_frame_read;
    wire [3:0]  dec_valid_seen;
    wire [3:0]  engine_free;
    wire [3:0]  dec_release_request;

    // Engine links
    wire [1:0]   ld_take;
    wire [1:0]   ld_send;
    wire [127:0] ld_send_data;
    wire [6:0]   ld_send_addr;
    wire         ld_send_level;
    wire         ld_send_bank;
    wire [1:0]   ld_can_send;
    wire         demap_dec_read;
    wire         demap_dec_engine;
    wire [5:0]   demap_dec_addr;
    wire         slicer_dec_read;
    wire         slicer_dec_engine;
    wire [5:0]   slicer_dec_addr;
    wire [3:0]   dec_far_valid;
    wire [255:0] dec_far_data;
    wire [3:0]   engine_cfg_valid;
    wire [3:0]   engine_cfg_bank;
    wire [27:0]  engine_cfg_addr;
    wire [31:0]  engine_cfg_data;

    // Engine ports
    wire [3:0]   ld_valid;
    wire [3:0]   ld_ready;
    wire [27:0]  ld_addr;
    wire [511:0] ld_data;
    wire [3:0]   ld_bank;
    wire [3:0]   dec_rd_en;
    wire [23:0]  dec_rd_addr;
    wire [255:0] dec_rd_data;
    wire [3:0]   dec_valid;
    wire [3:0]   dec_release;
    wire [3:0]   st_busy;
    wire [15:0]  st_half;

    // Output path
    wire        chunk_valid;
    wire [63:0] chunk_data;
    wire [6:0]  chunk_length;
    wire        chunk_end;
    wire        chunk_ready;
    wire        word_take;
    wire        word_valid;
    wire [31:0] word_data;
    wire        word_sof;
    wire        word_last;
    wire        word_credit;
    wire        word_can_send;
    wire        word_all_returned;

    btc_control u_control (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .core_rst_n(core_rst_n),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hmastlock(ahb_hmastlock),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .cfg_valid(cfg_valid),
        .cfg_bank(cfg_bank),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .tables_valid(tables_valid),
        .bank_in_force(bank_in_force),
        .frame_bind(frame_bind),
        .frame_free(frame_free),
        .frame_free_bank(frame_free_bank),
        .frame_received(frame_stored),
        .frame_sent(frame_sent),
        .beat_discarded(discard_pulse),
        .frame_abandoned(abandon_pulse)
    );

    // Sample port and packer
    btc_sample_port u_sample_port (
        .clk(clk),
        .rst_n(core_rst_n),
        .smp_valid(smp_valid),
        .smp_ready(smp_ready),
        .smp_data(smp_data),
        .smp_sof(smp_sof),
        .tables_valid(tables_ready),
        .slot_release(slot_release),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_first(beat_first),
        .beat_discarded(beat_discarded),
        .frame_abandoned(frame_abandoned)
    );

    btc_packer u_packer (
        .clk(clk),
        .rst_n(core_rst_n),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_first(beat_first),
        .beat_discarded(beat_discarded),
        .frame_abandoned(frame_abandoned),
        .write_valid(input_valid),
        .write_memory(input_memory),
        .write_address(input_address),
        .write_data(input_data),
        .frame_stored(frame_stored),
        .discard_pulse(discard_pulse),
        .abandon_pulse(abandon_pulse)
    );

    // Frame store
    btc_frame_store u_frame_store (
        .clk(clk),
        .rst_n(core_rst_n),
        .input_valid(input_valid),
        .input_memory(input_memory),
        .input_address(input_address),
        .input_data(input_data),
        .writeback_valid(writeback_valid),
        .writeback_memory(writeback_memory),
        .writeback_address(writeback_address),
        .writeback_data(writeback_data),
        .writeback_grant(writeback_grant),
        .level2_valid(demap_read && demap_read_level),
        .level2_memory(demap_read_memory),
        .level2_address(demap_read_address),
        .level2_grant(level2_grant),
        .level1_valid(demap_read && !demap_read_level),
        .level1_memory(demap_read_memory),
        .level1_address(demap_read_address),
        .level1_grant(level1_grant),
        .slicer_valid(slicer_read),
        .slicer_memory(slicer_read_memory),
        .slicer_address(slicer_read_address),
        .slicer_grant(slicer_grant),
        .demap_rvalid(demap_rvalid),
        .demap_rdata(demap_rdata),
        .slicer_rvalid(slicer_rvalid),
        .slicer_rdata(slicer_rdata)
    );

    // Scheduler
    btc_scheduler u_scheduler (
        .clk(clk),
        .rst_n(core_rst_n),
        .tables_valid(tables_valid),
        .tables_ready(tables_ready),
        .frame_stored(frame_stored),
        .demap_start(demap_start),
        .demap_level(demap_level),
        .demap_slot(demap_slot),
        .demap_bank(demap_bank),
        .demap_done(demap_done),
        .frame_bind(frame_bind),
        .bank_in_force(bank_in_force),
        .slicer_start(slicer_start),
        .slicer_slot(slicer_slot),
        .slicer_done(slicer_done),
        .slicer_decisions_read(slicer_decisions_read),
        .slicer_frame_read(slicer_frame_read),
        .dec_valid_seen(dec_valid_seen),
        .engine_free(engine_free),
        .dec_release(dec_release_request),
        .frame_free(frame_free),
        .frame_free_bank(frame_free_bank),
        .slot_release(slot_release)
    );

    // Demapper
    btc_demapper u_demapper (
        .clk(clk),
        .rst_n(core_rst_n),
        .start(demap_start),
        .start_level(demap_level),
        .start_slot(demap_slot),
        .start_bank(demap_bank),
        .done(demap_done),
        .frame_bind(frame_bind),
        .bank_in_force(bank_in_force),
        .read_valid(demap_read),
        .read_level(demap_read_level),
        .read_memory(demap_read_memory),
        .read_address(demap_read_address),
        .read_grant(demap_read_level ? level2_grant : level1_grant),
        .rdata_valid(demap_rvalid),
        .rdata(demap_rdata),
        .writeback_valid(writeback_valid),
        .writeback_memory(writeback_memory),
        .writeback_address(writeback_address),
        .writeback_data(writeback_data),
        .writeback_grant(writeback_grant),
        .dec_read(demap_dec_read),
        .dec_engine(demap_dec_engine),
        .dec_read_addr(demap_dec_addr),
        .dec_far_valid({dec_far_valid[2], dec_far_valid[0]}),
        .dec_far_data({dec_far_data[191:128], dec_far_data[63:0]}),
        .ld_take(ld_take),
        .ld_send(ld_send),
        .ld_data(ld_send_data),
        .ld_addr(ld_send_addr),
        .ld_level(ld_send_level),
        .ld_bank(ld_send_bank),
        .ld_can_send(ld_can_send)
    );

    // Load links, one for each side of the centre
    btc_load_link #(
        .DEPTH(4)
    ) u_load_west (
        .clk(clk),
        .rst_n(core_rst_n),
        .take(ld_take[0]),
        .send(ld_send[0]),
        .send_data(ld_send_data),
        .send_addr(ld_send_addr),
        .send_level(ld_send_level),
        .send_bank(ld_send_bank),
        .can_send(ld_can_send[0]),
        .engine_free(engine_free[1:0]),
        .ld_valid(ld_valid[1:0]),
        .ld_ready(ld_ready[1:0]),
        .ld_addr(ld_addr[13:0]),
        .ld_data(ld_data[255:0]),
        .ld_bank(ld_bank[1:0])
    );

    btc_load_link #(
        .DEPTH(4)
    ) u_load_east (
        .clk(clk),
        .rst_n(core_rst_n),
        .take(ld_take[1]),
        .send(ld_send[1]),
        .send_data(ld_send_data),
        .send_addr(ld_send_addr),
        .send_level(ld_send_level),
        .send_bank(ld_send_bank),
        .can_send(ld_can_send[1]),
        .engine_free(engine_free[3:2]),
        .ld_valid(ld_valid[3:2]),
        .ld_ready(ld_ready[3:2]),
        .ld_addr(ld_addr[27:14]),
        .ld_data(ld_data[511:256]),
        .ld_bank(ld_bank[3:2])
    );

    // Decision links
    // The demapper reads the level-1 engines and the slicer the level-2
    // engines, each from one engine at a time.
    btc_decision_link u_decision_link0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .read(demap_dec_read && !demap_dec_engine),
        .read_addr(demap_dec_addr),
        .far_valid(dec_far_valid[0]),
        .far_data(dec_far_data[63:0]),
        .release_request(dec_release_request[0]),
        .valid_seen(dec_valid_seen[0]),
        .dec_rd_en(dec_rd_en[0]),
        .dec_rd_addr(dec_rd_addr[5:0]),
        .dec_rd_data(dec_rd_data[63:0]),
        .dec_valid(dec_valid[0]),
        .dec_release(dec_release[0])
    );

    btc_decision_link u_decision_link1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .read(slicer_dec_read && !slicer_dec_engine),
        .read_addr(slicer_dec_addr),
        .far_valid(dec_far_valid[1]),
        .far_data(dec_far_data[127:64]),
        .release_request(dec_release_request[1]),
        .valid_seen(dec_valid_seen[1]),
        .dec_rd_en(dec_rd_en[1]),
        .dec_rd_addr(dec_rd_addr[11:6]),
        .dec_rd_data(dec_rd_data[127:64]),
        .dec_valid(dec_valid[1]),
        .dec_release(dec_release[1])
    );

    btc_decision_link u_decision_link2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .read(demap_dec_read && demap_dec_engine),
        .read_addr(demap_dec_addr),
        .far_valid(dec_far_valid[2]),
        .far_data(dec_far_data[191:128]),
        .release_request(dec_release_request[2]),
        .valid_seen(dec_valid_seen[2]),
        .dec_rd_en(dec_rd_en[2]),
        .dec_rd_addr(dec_rd_addr[17:12]),
        .dec_rd_data(dec_rd_data[191:128]),
        .dec_valid(dec_valid[2]),
        .dec_release(dec_release[2])
    );

    btc_decision_link u_decision_link3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .read(slicer_dec_read && slicer_dec_engine),
        .read_addr(slicer_dec_addr),
        .far_valid(dec_far_valid[3]),
        .far_data(dec_far_data[255:192]),
        .release_request(dec_release_request[3]),
        .valid_seen(dec_valid_seen[3]),
        .dec_rd_en(dec_rd_en[3]),
        .dec_rd_addr(dec_rd_addr[23:18]),
        .dec_rd_data(dec_rd_data[255:192]),
        .dec_valid(dec_valid[3]),
        .dec_release(dec_release[3])
    );

    // Table broadcast
    btc_config_link u_config_link (
        .clk(clk),
        .rst_n(core_rst_n),
        .cfg_valid(cfg_valid),
        .cfg_bank(cfg_bank),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .engine_valid(engine_cfg_valid),
        .engine_bank(engine_cfg_bank),
        .engine_addr(engine_cfg_addr),
        .engine_data(engine_cfg_data)
    );

    // Engines
    btc_engine u_engine0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_valid(ld_valid[0]),
        .ld_ready(ld_ready[0]),
        .ld_addr(ld_addr[6:0]),
        .ld_data(ld_data[127:0]),
        .ld_level(1'b0),
        .ld_bank(ld_bank[0]),
        .dec_rd_en(dec_rd_en[0]),
        .dec_rd_addr(dec_rd_addr[5:0]),
        .dec_rd_data(dec_rd_data[63:0]),
        .dec_valid(dec_valid[0]),
        .dec_release(dec_release[0]),
        .cfg_valid(engine_cfg_valid[0]),
        .cfg_bank(engine_cfg_bank[0]),
        .cfg_addr(engine_cfg_addr[6:0]),
        .cfg_data(engine_cfg_data[7:0]),
        .st_busy(st_busy[0]),
        .st_half(st_half[3:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0])
    );

    btc_engine u_engine1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_valid(ld_valid[1]),
        .ld_ready(ld_ready[1]),
        .ld_addr(ld_addr[13:7]),
        .ld_data(ld_data[255:128]),
        .ld_level(1'b1),
        .ld_bank(ld_bank[1]),
        .dec_rd_en(dec_rd_en[1]),
        .dec_rd_addr(dec_rd_addr[11:6]),
        .dec_rd_data(dec_rd_data[127:64]),
        .dec_valid(dec_valid[1]),
        .dec_release(dec_release[1]),
        .cfg_valid(engine_cfg_valid[1]),
        .cfg_bank(engine_cfg_bank[1]),
        .cfg_addr(engine_cfg_addr[13:7]),
        .cfg_data(engine_cfg_data[15:8]),
        .st_busy(st_busy[1]),
        .st_half(st_half[7:4]),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4])
    );

    btc_engine u_engine2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_valid(ld_valid[2]),
        .ld_ready(ld_ready[2]),
        .ld_addr(ld_addr[20:14]),
        .ld_data(ld_data[383:256]),
        .ld_level(1'b0),
        .ld_bank(ld_bank[2]),
        .dec_rd_en(dec_rd_en[2]),
        .dec_rd_addr(dec_rd_addr[17:12]),
        .dec_rd_data(dec_rd_data[191:128]),
        .dec_valid(dec_valid[2]),
        .dec_release(dec_release[2]),
        .cfg_valid(engine_cfg_valid[2]),
        .cfg_bank(engine_cfg_bank[2]),
        .cfg_addr(engine_cfg_addr[20:14]),
        .cfg_data(engine_cfg_data[23:16]),
        .st_busy(st_busy[2]),
        .st_half(st_half[11:8]),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8])
    );

    btc_engine u_engine3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_valid(ld_valid[3]),
        .ld_ready(ld_ready[3]),
        .ld_addr(ld_addr[27:21]),
        .ld_data(ld_data[511:384]),
        .ld_level(1'b1),
        .ld_bank(ld_bank[3]),
        .dec_rd_en(dec_rd_en[3]),
        .dec_rd_addr(dec_rd_addr[23:18]),
        .dec_rd_data(dec_rd_data[255:192]),
        .dec_valid(dec_valid[3]),
        .dec_release(dec_release[3]),
        .cfg_valid(engine_cfg_valid[3]),
        .cfg_bank(engine_cfg_bank[3]),
        .cfg_addr(engine_cfg_addr[27:21]),
        .cfg_data(engine_cfg_data[31:24]),
        .st_busy(st_busy[3]),
        .st_half(st_half[15:12]),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12])
    );

    // Tie off the core and fabric chains
    // The flow stitches these chains after placement and drives the outputs.
    assign scan_out[18:16] = 3'b000;

    // Slicer and output assembler
    btc_slicer u_slicer (
        .clk(clk),
        .rst_n(core_rst_n),
        .start(slicer_start),
        .start_slot(slicer_slot),
        .done(slicer_done),
        .decisions_read(slicer_decisions_read),
        .frame_read(slicer_frame_read),
        .read_valid(slicer_read),
        .read_memory(slicer_read_memory),
        .read_address(slicer_read_address),
        .read_grant(slicer_grant),
        .rdata_valid(slicer_rvalid),
        .rdata(slicer_rdata),
        .dec_read(slicer_dec_read),
        .dec_engine(slicer_dec_engine),
        .dec_read_addr(slicer_dec_addr),
        .dec_far_valid({dec_far_valid[3], dec_far_valid[1]}),
        .dec_far_data({dec_far_data[255:192], dec_far_data[127:64]}),
        .chunk_valid(chunk_valid),
        .chunk_data(chunk_data),
        .chunk_length(chunk_length),
        .chunk_end(chunk_end),
        .chunk_ready(chunk_ready)
    );

    btc_assembler u_assembler (
        .clk(clk),
        .rst_n(core_rst_n),
        .chunk_valid(chunk_valid),
        .chunk_data(chunk_data),
        .chunk_length(chunk_length),
        .chunk_end(chunk_end),
        .chunk_ready(chunk_ready),
        .word_take(word_take),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_sof(word_sof),
        .word_last(word_last),
        .can_send(word_can_send)
    );

    // Bit link to the east port
    btc_credit_counter #(
        .DEPTH(4)
    ) u_bit_credits (
        .clk(clk),
        .rst_n(core_rst_n),
        .send(word_take),
        .credit(word_credit),
        .can_send(word_can_send),
        .all_returned(word_all_returned)
    );

    btc_bit_port u_bit_port (
        .clk(clk),
        .rst_n(core_rst_n),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_sof(word_sof),
        .word_last(word_last),
        .credit(word_credit),
        .bit_valid(bit_valid),
        .bit_ready(bit_ready),
        .bit_data(bit_data),
        .bit_sof(bit_sof),
        .bit_last(bit_last),
        .frame_sent(frame_sent)
    );

endmodule
