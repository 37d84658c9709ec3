// AHB-Lite master and register checks

  // transfer types and responses
  localparam [1:0] HTRANS_IDLE = 2'd0;
  localparam [1:0] HTRANS_BUSY = 2'd1;
  localparam [1:0] HTRANS_NONSEQ = 2'd2;
  localparam [1:0] HTRANS_SEQ = 2'd3;
  localparam integer RESP_OKAY = 0;
  localparam integer RESP_ERROR = 1;
  localparam integer RESP_EITHER = 2;
  localparam integer TRANSFER_SLOTS = 256;
  localparam integer SHADOW_BYTES = 36;

  // transfer queue
  reg transfer_sel [0:TRANSFER_SLOTS-1];
  reg [1:0] transfer_trans [0:TRANSFER_SLOTS-1];
  reg transfer_write [0:TRANSFER_SLOTS-1];
  reg [11:0] transfer_addr [0:TRANSFER_SLOTS-1];
  reg [2:0] transfer_size [0:TRANSFER_SLOTS-1];
  reg [2:0] transfer_burst [0:TRANSFER_SLOTS-1];
  reg [31:0] transfer_wdata [0:TRANSFER_SLOTS-1];
  integer transfer_wait [0:TRANSFER_SLOTS-1];
  integer transfer_expect [0:TRANSFER_SLOTS-1];
  reg transfer_withdraw [0:TRANSFER_SLOTS-1];
  integer transfer_core_state [0:TRANSFER_SLOTS-1];
  reg [31:0] transfer_rdata [0:TRANSFER_SLOTS-1];
  reg transfer_error [0:TRANSFER_SLOTS-1];
  reg transfer_done [0:TRANSFER_SLOTS-1];
  integer transfer_put = 0;
  integer transfer_issue = 0;
  reg transfer_poll [0:TRANSFER_SLOTS-1];

  // Commit poll. While armed, the master reads STATUS in every address phase,
  // and the read that shows COMMIT_PENDING clear puts a COMMIT write in the
  // next address phase, two fabric cycles after STATUS was sampled.
  reg poll_armed = 1'b0;
  integer poll_reads = 0;
  integer poll_commit_id = -1;

  // master and interconnect state
  reg address_live = 1'b0;
  integer address_id = 0;
  reg data_live = 1'b0;
  integer data_id = 0;
  reg data_second = 1'b0;
  reg data_ours = 1'b0;
  reg other_ready = 1'b1;
  integer other_left = 0;
  reg ahb_armed = 1'b0;
  reg hresetn_before = 1'b0;
  integer hresetn_low_edges = 0;
  integer core_low_hedges = 0;
  integer core_high_hedges = 0;
  integer error_responses = 0;

  // state of time 0, for the next test of a run
  task automatic ahb_power_on;
    integer slot;
    for (slot = 0; slot < TRANSFER_SLOTS; slot = slot + 1) begin
      transfer_sel[slot] = 1'b0;
      transfer_trans[slot] = HTRANS_IDLE;
      transfer_write[slot] = 1'b0;
      transfer_addr[slot] = 12'd0;
      transfer_size[slot] = 3'd0;
      transfer_burst[slot] = 3'd0;
      transfer_wdata[slot] = 32'd0;
      transfer_wait[slot] = 0;
      transfer_expect[slot] = 0;
      transfer_withdraw[slot] = 1'b0;
      transfer_core_state[slot] = 0;
      transfer_rdata[slot] = 32'd0;
      transfer_error[slot] = 1'b0;
      transfer_done[slot] = 1'b0;
      transfer_poll[slot] = 1'b0;
    end
    for (slot = 0; slot < SHADOW_BYTES; slot = slot + 1) begin
      shadow[slot] = 8'd0;
    end
    transfer_put = 0;
    transfer_issue = 0;
    poll_armed = 1'b0;
    poll_reads = 0;
    poll_commit_id = -1;

    // master, interconnect and reset tracking
    address_live = 1'b0;
    address_id = 0;
    data_live = 1'b0;
    data_id = 0;
    data_second = 1'b0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    other_left = 0;
    ahb_armed = 1'b0;
    hresetn_before = 1'b0;
    hresetn_low_edges = 0;
    core_low_hedges = 0;
    core_high_hedges = 0;
    error_responses = 0;

    // port drivers
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = 32'd0;
  endtask

  // the interconnect returns the ready of the slave that owns the data phase
  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  // shadow register model
  reg [7:0] shadow [0:SHADOW_BYTES-1];

  function automatic [7:0] shadow_reset_value(input integer index);
    reg [7:0] alpha [0:7];
    reg [7:0] beta [0:7];
    alpha[0] = 8'd40;
    alpha[1] = 8'd40;
    alpha[2] = 8'd48;
    alpha[3] = 8'd56;
    alpha[4] = 8'd64;
    alpha[5] = 8'd72;
    alpha[6] = 8'd80;
    alpha[7] = 8'd80;
    beta[0] = 8'd24;
    beta[1] = 8'd32;
    beta[2] = 8'd40;
    beta[3] = 8'd48;
    beta[4] = 8'd56;
    beta[5] = 8'd64;
    beta[6] = 8'd72;
    beta[7] = 8'd80;
    if (index < 16) begin
      shadow_reset_value = alpha[index % 8];
    end else if (index < 32) begin
      shadow_reset_value = beta[index % 8];
    end else if (index == 32) begin
      shadow_reset_value = 8'h02;
    end else begin
      shadow_reset_value = 8'h00;
    end
  endfunction

  function automatic [7:0] shadow_mask(input integer index);
    if (index < 16) begin
      shadow_mask = 8'hFF;
    end else if (index < 32) begin
      shadow_mask = 8'h7F;
    end else if (index == 32) begin
      shadow_mask = 8'h03;
    end else begin
      shadow_mask = 8'h00;
    end
  endfunction

  task automatic shadow_to_reset;
    integer index;
    for (index = 0; index < SHADOW_BYTES; index = index + 1) begin
      shadow[index] = shadow_reset_value(index);
    end
  endtask

  // address decode
  function automatic integer slot_of(input integer id);
    slot_of = id % TRANSFER_SLOTS;
  endfunction

  function automatic [31:0] lane_mask(input [11:0] addr, input [2:0] size);
    if (size == 3'd0) begin
      lane_mask = 32'hFF << (8 * addr[1:0]);
    end else if (size == 3'd1) begin
      lane_mask = 32'hFFFF << (16 * addr[1]);
    end else begin
      lane_mask = 32'hFFFFFFFF;
    end
  endfunction

  function automatic mapped(input [11:0] addr);
    reg [11:0] word;
    word = {addr[11:2], 2'b00};
    mapped = (word == ADDR_ID) || (word == ADDR_STATUS) || (word == ADDR_COMMIT) || (word == ADDR_FRAMES_IN)
             || (word == ADDR_FRAMES_OUT) || (word == ADDR_SET_FRAME) || (word == ADDR_SOF_ERRORS)
             || (word >= ADDR_TABLES && word <= ADDR_CODE);
  endfunction

  function automatic read_only(input [11:0] addr);
    reg [11:0] word;
    word = {addr[11:2], 2'b00};
    read_only = (word == ADDR_ID) || (word == ADDR_STATUS) || (word == ADDR_FRAMES_IN) || (word == ADDR_FRAMES_OUT)
                || (word == ADDR_SET_FRAME) || (word == ADDR_SOF_ERRORS);
  endfunction

  // static error causes; a commit during a transfer is decided by the caller
  function automatic predicted_error(input write, input [11:0] addr, input [2:0] size);
    reg misaligned;
    misaligned = (size == 3'd1 && addr[0]) || (size == 3'd2 && addr[1:0] != 2'b00);
    predicted_error = (size > 3'd2) || misaligned || !mapped(addr) || (write && read_only(addr));
  endfunction

  function automatic [31:0] place_lanes(input [11:0] addr, input [2:0] size, input [31:0] value, input [31:0] filler);
    reg [31:0] mask;
    reg [31:0] shifted;
    mask = lane_mask(addr, size);
    if (size == 3'd0) begin
      shifted = {24'd0, value[7:0]} << (8 * addr[1:0]);
    end else if (size == 3'd1) begin
      shifted = {16'd0, value[15:0]} << (16 * addr[1]);
    end else begin
      shifted = value;
    end
    place_lanes = (shifted & mask) | (filler & ~mask);
  endfunction

  // expected register contents; known marks the bits that the bench can predict
  task automatic expected_register(input [11:0] word, input integer core_state, output [31:0] value, output [31:0] known);
    integer index;
    value = 32'd0;
    known = 32'd0;
    if (word == ADDR_ID) begin
      value = ID_VALUE;
      known = 32'hFFFFFFFF;
    end else if (word == ADDR_STATUS) begin
      known = 32'hFFFFFFF8;
      if (core_state != 0) begin
        known[0] = 1'b1;
        value[0] = (core_state == 1);
      end
    end else if (word == ADDR_COMMIT) begin
      known = 32'hFFFFFFFE;
    end else if (word == ADDR_FRAMES_IN || word == ADDR_FRAMES_OUT) begin
      known = 32'hFFFF0000;
    end else if (word == ADDR_SET_FRAME) begin
      known = 32'hFF000000;
    end else if (word >= ADDR_TABLES && word <= ADDR_CODE) begin
      index = word - ADDR_TABLES;
      value = {shadow[index + 3], shadow[index + 2], shadow[index + 1], shadow[index]};
      known = 32'hFFFFFFFF;
    end
  endtask

  // register model update on a completed write
  task automatic apply_write(input integer slot);
    reg [11:0] addr;
    reg [31:0] mask;
    reg [31:0] data;
    integer index;
    integer lane;
    addr = transfer_addr[slot];
    if (addr >= ADDR_TABLES && addr < ADDR_TABLES + SHADOW_BYTES) begin
      mask = lane_mask(addr, transfer_size[slot]);
      data = transfer_wdata[slot];
      index = {addr[11:2], 2'b00} - ADDR_TABLES;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (mask[8 * lane]) begin
          shadow[index + lane] = data[8 * lane +: 8] & shadow_mask(index + lane);
        end
      end
    end
  endtask

  // read data check on a completed read
  task automatic check_read(input integer slot, input [31:0] data);
    reg [11:0] addr;
    reg [31:0] value;
    reg [31:0] known;
    reg [31:0] mask;
    addr = transfer_addr[slot];
    mask = lane_mask(addr, transfer_size[slot]);
    expected_register({addr[11:2], 2'b00}, transfer_core_state[slot], value, known);
    if ((data ^ value) & known & mask) begin
      fail($sformatf("AHB read 0x%03h size %0d returned 0x%08h, expected 0x%08h in bits 0x%08h",
                     addr, transfer_size[slot], data, value, known & mask));
    end
    if ($isunknown(data & mask)) begin
      fail($sformatf("AHB read 0x%03h returned unknown bits 0x%08h", addr, data));
    end
  endtask

  // response rules, checked at every edge on the values before it
  task automatic ahb_monitor;
    integer slot;
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("ahb_hreadyout or ahb_hresp unknown after reset");
    end
    if (!hresetn_before) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("slave in reset drives hreadyout %0d hresp %0d, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end
    end else if (data_ours && data_live) begin
      slot = slot_of(data_id);
      if (data_second) begin
        if (!ahb_hreadyout || !ahb_hresp) begin
          fail($sformatf("second ERROR cycle of 0x%03h has hreadyout %0d hresp %0d", transfer_addr[slot], ahb_hreadyout, ahb_hresp));
        end
      end else if (ahb_hresp) begin
        if (ahb_hreadyout) begin
          fail($sformatf("ERROR on 0x%03h without its first cycle (hreadyout high)", transfer_addr[slot]));
        end
        if (transfer_expect[slot] == RESP_OKAY) begin
          fail($sformatf("unexpected ERROR: hwrite %0d haddr 0x%03h hsize %0d htrans %0d", transfer_write[slot],
                         transfer_addr[slot], transfer_size[slot], transfer_trans[slot]));
        end
      end else begin
        if (!ahb_hreadyout) begin
          fail($sformatf("wait state (hreadyout low, hresp low) in the data phase of 0x%03h", transfer_addr[slot]));
        end
        if (transfer_expect[slot] == RESP_ERROR) begin
          fail($sformatf("missing ERROR: hwrite %0d haddr 0x%03h hsize %0d", transfer_write[slot],
                         transfer_addr[slot], transfer_size[slot]));
        end
      end
    end else begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("idle slave drives hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
    end
  endtask

  // queue a word transfer to this slave from the master itself
  task automatic queue_own(input write, input [11:0] addr, input [31:0] value, input integer expect_resp, input poll);
    integer slot;
    slot = slot_of(transfer_put);
    transfer_sel[slot] = 1'b1;
    transfer_trans[slot] = HTRANS_NONSEQ;
    transfer_write[slot] = write;
    transfer_addr[slot] = addr;
    transfer_size[slot] = 3'd2;
    transfer_burst[slot] = 3'd0;
    transfer_wdata[slot] = value;
    transfer_wait[slot] = 0;
    transfer_expect[slot] = expect_resp;
    transfer_withdraw[slot] = 1'b0;
    transfer_core_state[slot] = 0;
    transfer_rdata[slot] = 32'd0;
    transfer_error[slot] = 1'b0;
    transfer_done[slot] = 1'b0;
    transfer_poll[slot] = poll;
    transfer_put = transfer_put + 1;
  endtask

  // present the next queued transfer, or an idle address phase
  task automatic present_next;
    integer slot;
    if (poll_armed && transfer_issue == transfer_put) begin
      queue_own(1'b0, ADDR_STATUS, 32'd0, RESP_OKAY, 1'b1);
    end
    if (transfer_issue < transfer_put) begin
      slot = slot_of(transfer_issue);
      ahb_hsel <= transfer_sel[slot];
      ahb_htrans <= transfer_trans[slot];
      ahb_hwrite <= transfer_write[slot];
      ahb_haddr <= transfer_addr[slot];
      ahb_hsize <= transfer_size[slot];
      ahb_hburst <= transfer_burst[slot];
      ahb_hprot <= $urandom_range(15, 0);
      ahb_hmastlock <= ($urandom_range(7, 0) == 0);
      address_live = 1'b1;
      address_id = transfer_issue;
      transfer_issue = transfer_issue + 1;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= $urandom_range(1, 0);
      ahb_haddr <= $urandom_range(4095, 0);
      ahb_hsize <= $urandom_range(2, 0);
      address_live = 1'b0;
    end
  endtask

  // complete the data phase at this edge
  task automatic complete_data;
    integer slot;
    slot = slot_of(data_id);
    if (data_ours) begin
      transfer_rdata[slot] = ahb_hrdata;
      transfer_error[slot] = ahb_hresp;
      if (ahb_hresp) begin
        error_responses = error_responses + 1;
      end
      if (transfer_trans[slot][1] && !ahb_hresp) begin
        if (transfer_write[slot]) begin
          apply_write(slot);
        end else begin
          check_read(slot, ahb_hrdata);
          if (transfer_poll[slot] && poll_armed) begin
            poll_reads = poll_reads + 1;
            if (!ahb_hrdata[1]) begin
              poll_armed = 1'b0;
              poll_commit_id = transfer_put;
              note($sformatf("STATUS 0x%0h after %0d reads, COMMIT write in the next address phase", ahb_hrdata, poll_reads));
              queue_own(1'b1, ADDR_COMMIT, 32'h1, RESP_OKAY, 1'b0);
            end
          end
        end
      end
    end else begin
      transfer_rdata[slot] = 32'd0;
      transfer_error[slot] = 1'b0;
    end
    transfer_done[slot] = 1'b1;
    data_live = 1'b0;
  endtask

  // state of the core reset as CORE_RESET must show it: 1 in reset, 2 out of reset, 0 changing
  function automatic integer core_state_now;
    if (core_low_hedges >= 4) begin
      core_state_now = 1;
    end else if (core_high_hedges >= 4) begin
      core_state_now = 2;
    end else begin
      core_state_now = 0;
    end
  endfunction

  // master, interconnect and response monitor
  always @(posedge hclk) begin : ahb_master
    integer slot;
    hcycle = hcycle + 1;
    if (ahb_armed) begin
      ahb_monitor();
    end

    // track both resets in the fabric clock
    if (rst_n) begin
      core_high_hedges = core_high_hedges + 1;
      core_low_hedges = 0;
    end else begin
      core_low_hedges = core_low_hedges + 1;
      core_high_hedges = 0;
    end
    if (!hresetn) begin
      hresetn_low_edges = hresetn_low_edges + 1;
      if (hresetn_low_edges >= 2) begin
        ahb_armed = 1'b1;
      end
    end else begin
      hresetn_low_edges = 0;
    end

    if (!hresetn) begin
      // fabric reset: abort the bus, reset the register model, keep presenting
      if (data_live) begin
        slot = slot_of(data_id);
        transfer_error[slot] = 1'b1;
        transfer_done[slot] = 1'b1;
        data_live = 1'b0;
      end
      if (address_live) begin
        slot = slot_of(address_id);
        transfer_error[slot] = 1'b1;
        transfer_done[slot] = 1'b1;
      end
      data_second = 1'b0;
      data_ours <= 1'b0;
      other_ready <= 1'b1;
      other_left = 0;
      shadow_to_reset();
      present_next();
    end else if (ahb_hready) begin
      if (data_live) begin
        complete_data();
      end
      data_second = 1'b0;

      // address phase taken at this edge
      if (address_live) begin
        slot = slot_of(address_id);
        if (transfer_withdraw[slot]) begin
          fail("bench sequence: a withdrawn address phase met a high ahb_hready");
        end
        data_live = 1'b1;
        data_id = address_id;
        data_ours <= transfer_sel[slot];
        transfer_core_state[slot] = core_state_now();
        if (!transfer_sel[slot] && transfer_trans[slot][1] && transfer_wait[slot] > 0) begin
          other_ready <= 1'b0;
          other_left = transfer_wait[slot];
        end else begin
          other_ready <= 1'b1;
        end
        ahb_hwdata <= transfer_wdata[slot];
      end else begin
        data_ours <= 1'b0;
        other_ready <= 1'b1;
        ahb_hwdata <= $urandom();
      end
      present_next();
    end else begin
      // wait state
      if (data_ours && ahb_hresp) begin
        data_second = 1'b1;
      end
      if (!data_ours) begin
        other_left = other_left - 1;
        if (other_left <= 0) begin
          other_ready <= 1'b1;
        end
      end
      if (address_live && transfer_withdraw[slot_of(address_id)]) begin
        slot = slot_of(address_id);
        transfer_done[slot] = 1'b1;
        transfer_error[slot] = 1'b0;
        present_next();
      end
    end
    hresetn_before = hresetn;
  end

  // table writes
  function automatic [7:0] table_byte(input integer set, input integer index);
    if (index >= TABLE_BYTES) begin
      table_byte = 8'd0;
    end else if (set == SET_ALT) begin
      table_byte = alt_table[index];
    end else if (set == SET_LOW) begin
      table_byte = low_table[index];
    end else begin
      table_byte = shadow_reset_value(index);
    end
  endfunction
