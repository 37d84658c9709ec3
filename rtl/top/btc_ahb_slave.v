// AHB-Lite slave

module btc_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        transfer_busy,
    output wire [6:0]  read_index,
    input  wire [31:0] read_data,
    output wire        write_enable,
    output wire [6:0]  write_index,
    output wire [3:0]  write_lanes,
    output wire [31:0] write_data,
    output wire        commit_hold
);

    localparam [6:0] COMMIT_INDEX = 7'd2;
    localparam [6:0] CODE_INDEX = 7'd72;

    // Decode the address phase
    wire       take = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire [6:0] index = ahb_haddr[8:2];
    wire       low_page = ahb_haddr[11:9] == 3'b000;
    wire       control_word = low_page & (index[6:3] == 4'b0000);
    wire       table_word = low_page & (index[6:3] == 4'b1000);
    wire       code_word = low_page & (index == CODE_INDEX);
    wire       mapped = (control_word & (index[2:0] != 3'd3)) | table_word | code_word;
    wire       read_only = control_word & (index[2:0] != COMMIT_INDEX[2:0]);

    // Check size and alignment
    wire size_error = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
    wire halfword_misaligned = ahb_hsize[0] & ahb_haddr[0];
    wire word_misaligned = ahb_hsize[1] & (ahb_haddr[1] | ahb_haddr[0]);
    wire transfer_error = size_error | halfword_misaligned | word_misaligned | !mapped | (ahb_hwrite & read_only);

    // Select byte lanes
    wire       size_byte = !ahb_hsize[1] & !ahb_hsize[0];
    wire       low_half = ahb_hsize[1] | (ahb_hsize[0] & !ahb_haddr[1]);
    wire       high_half = ahb_hsize[1] | (ahb_hsize[0] & ahb_haddr[1]);
    wire [3:0] lanes;
    assign lanes[0] = low_half | (size_byte & !ahb_haddr[1] & !ahb_haddr[0]);
    assign lanes[1] = low_half | (size_byte & !ahb_haddr[1] & ahb_haddr[0]);
    assign lanes[2] = high_half | (size_byte & ahb_haddr[1] & !ahb_haddr[0]);
    assign lanes[3] = high_half | (size_byte & ahb_haddr[1] & ahb_haddr[0]);

    // Classify the transfer
    // A COMMIT write during a table transfer is refused whatever its data,
    // because the response must start before the data phase.
    wire busy_commit = ahb_hwrite & low_page & (index == COMMIT_INDEX) & lanes[0] & transfer_busy;
    wire refused = transfer_error | busy_commit;
    wire good_transfer = take & !refused;
    wire commit_write = good_transfer & ahb_hwrite & (index == COMMIT_INDEX) & lanes[0];
    wire register_write = good_transfer & ahb_hwrite;
    wire register_read = good_transfer & !ahb_hwrite;

    reg        data_write;
    reg [6:0]  data_index;
    reg [3:0]  data_lanes;
    reg        data_commit;
    reg        ready_out;
    reg        error_out;
    reg [31:0] read_out;

    // Register the data phase
    always @(posedge hclk) begin
        if (!hresetn) begin
            data_write <= 1'b0;
            data_index <= 7'd0;
            data_lanes <= 4'd0;
            data_commit <= 1'b0;
            read_out <= 32'd0;
        end else begin
            data_write <= register_write;
            data_index <= index;
            data_lanes <= lanes;
            data_commit <= commit_write;
            read_out <= register_read ? read_data : 32'd0;
        end
    end

    // Sequence the response
    always @(posedge hclk) begin
        if (!hresetn) begin
            ready_out <= 1'b1;
            error_out <= 1'b0;
        end else if (!ready_out) begin
            ready_out <= 1'b1;
            error_out <= 1'b1;
        end else if (take & refused) begin
            ready_out <= 1'b0;
            error_out <= 1'b1;
        end else begin
            ready_out <= 1'b1;
            error_out <= 1'b0;
        end
    end

    assign ahb_hrdata = read_out;
    assign ahb_hreadyout = ready_out;
    assign ahb_hresp = error_out;

    assign read_index = index;
    assign write_enable = data_write;
    assign write_index = data_index;
    assign write_lanes = data_lanes;
    assign write_data = ahb_hwdata;

    // Hold the table request from a COMMIT address phase to the end of its data phase
    assign commit_hold = commit_write | data_commit;

endmodule
