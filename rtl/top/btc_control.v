// Decoder control and register block

module btc_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hclk,
    input  wire        hresetn,
    output wire        core_rst_n,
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
    output wire        cfg_valid,
    output wire        cfg_bank,
    output wire [6:0]  cfg_addr,
    output wire [7:0]  cfg_data,
    output wire        tables_valid,
    output wire        bank_in_force,
    input  wire        frame_bind,
    input  wire        frame_free,
    input  wire        frame_free_bank,
    input  wire        frame_received,
    input  wire        frame_sent,
    input  wire        beat_discarded,
    input  wire        frame_abandoned
);

    // Pack the reset table set as 16 alpha bytes, 16 beta entries of 7 bits and the code selection
    localparam [63:0] ALPHA_RESET = {8'd80, 8'd80, 8'd72, 8'd64, 8'd56, 8'd48, 8'd40, 8'd40};
    localparam [55:0] BETA_RESET = {7'd80, 7'd72, 7'd64, 7'd56, 7'd48, 7'd40, 7'd32, 7'd24};
    localparam [241:0] TABLE_RESET = {2'b10, BETA_RESET, BETA_RESET, ALPHA_RESET, ALPHA_RESET};

    wire         core_running;
    wire         fabric_running;
    wire [6:0]   read_index;
    wire [31:0]  read_data;
    wire         write_enable;
    wire [6:0]   write_index;
    wire [3:0]   write_lanes;
    wire [31:0]  write_data;
    wire         commit_hold;
    wire         commit;
    wire [241:0] shadow_set;
    wire [241:0] committed_set;
    wire         commit_pending_next;
    wire         transfer_busy;
    wire         table_request;
    wire         table_acknowledge;
    wire         set_in_force;
    wire [87:0]  status;
    wire         status_changed;
    wire [87:0]  snapshot;
    wire         status_request;
    wire         status_acknowledge;
    wire [87:0]  status_copy;

    // Synchronize the core reset
    // rst_n enters through the data input, so that both its edges leave the
    // chain clean; the chain needs no reset of its own.
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_core_reset_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(rst_n),
        .q(core_rst_n)
    );

    // Synchronize the core reset into the fabric domain
    // The chain follows rst_n through a fabric reset, so that CORE_RESET and
    // the table sender see the core's state from the first cycle after
    // hresetn rises; hresetn lasts at least two hclk cycles, which fill it.
    btc_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_core_reset_fabric_sync (
        .clk(hclk),
        .rst_n(1'b1),
        .d(rst_n),
        .q(core_running)
    );

    // Register the fabric reset for the core
    // The core's synchronizer takes a fabric flop rather than the hresetn pin,
    // so that the crossing is bounded from a register. The flop follows
    // hresetn at the same edge at which the fabric registers take their reset.
    reg fabric_reset_n;

    always @(posedge hclk) begin
        fabric_reset_n <= hresetn;
    end

    // Synchronize the fabric reset into the core domain
    // The chain follows the fabric's state through a core reset in the same
    // way, and the core reset, which lasts longer than the chain, fills it.
    btc_sync2 #(
        .RESET_VALUE(1'b0)
    ) u_fabric_reset_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(fabric_reset_n),
        .q(fabric_running)
    );

    // Fabric side
    btc_ahb_slave u_ahb_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .transfer_busy(transfer_busy),
        .read_index(read_index),
        .read_data(read_data),
        .write_enable(write_enable),
        .write_index(write_index),
        .write_lanes(write_lanes),
        .write_data(write_data),
        .commit_hold(commit_hold)
    );

    btc_register_file #(
        .TABLE_RESET(TABLE_RESET)
    ) u_register_file (
        .hclk(hclk),
        .hresetn(hresetn),
        .read_index(read_index),
        .read_data(read_data),
        .write_enable(write_enable),
        .write_index(write_index),
        .write_lanes(write_lanes),
        .write_data(write_data),
        .commit(commit),
        .shadow_set(shadow_set),
        .core_reset(!core_running),
        .commit_pending_next(commit_pending_next),
        .transfer_busy(transfer_busy),
        .status_copy(status_copy)
    );

    btc_table_sender #(
        .TABLE_RESET(TABLE_RESET)
    ) u_table_sender (
        .hclk(hclk),
        .hresetn(hresetn),
        .core_running(core_running),
        .commit(commit),
        .commit_hold(commit_hold),
        .shadow_set(shadow_set),
        .committed_set(committed_set),
        .table_request(table_request),
        .table_acknowledge(table_acknowledge),
        .commit_pending_next(commit_pending_next),
        .transfer_busy(transfer_busy)
    );

    btc_status_receiver u_status_receiver (
        .hclk(hclk),
        .hresetn(hresetn),
        .status_request(status_request),
        .snapshot(snapshot),
        .status_acknowledge(status_acknowledge),
        .status_copy(status_copy)
    );

    // Core side
    btc_table_controller u_table_controller (
        .clk(clk),
        .rst_n(core_rst_n),
        .fabric_running(fabric_running),
        .table_request(table_request),
        .committed_set(committed_set),
        .table_acknowledge(table_acknowledge),
        .frame_bind(frame_bind),
        .frame_free(frame_free),
        .frame_free_bank(frame_free_bank),
        .cfg_valid(cfg_valid),
        .cfg_bank(cfg_bank),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .tables_valid(tables_valid),
        .bank_in_force(bank_in_force),
        .set_in_force(set_in_force)
    );

    btc_core_counters u_core_counters (
        .clk(clk),
        .rst_n(core_rst_n),
        .frame_received(frame_received),
        .frame_sent(frame_sent),
        .beat_discarded(beat_discarded),
        .frame_abandoned(frame_abandoned),
        .frame_bind(frame_bind),
        .set_in_force(set_in_force),
        .status(status),
        .status_changed(status_changed)
    );

    btc_status_sender u_status_sender (
        .clk(clk),
        .rst_n(core_rst_n),
        .fabric_running(fabric_running),
        .status(status),
        .status_changed(status_changed),
        .snapshot(snapshot),
        .status_request(status_request),
        .status_acknowledge(status_acknowledge)
    );

endmodule
