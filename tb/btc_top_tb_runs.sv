// Table set tracking and the bench runs

  localparam integer IDLE_GAP = 600;

  // sets put in force in this core-reset epoch, from SET_FRAME
  integer track_epoch = -1;
  reg track_synced = 1'b0;
  integer set_count = 0;
  reg set_seen [0:255];
  integer set_first [0:255];
  integer set_table [0:255];

  task automatic clear_sets;
    integer count;
    for (count = 0; count < 256; count = count + 1) begin
      set_seen[count] = 1'b0;
      set_first[count] = 0;
      set_table[count] = -1;
    end
    set_count = 0;
  endtask

  // read SET_FRAME and record each new set with its first frame
  task automatic watch_set_frame;
    reg [31:0] value;
    integer count;
    integer first;
    read_register(ADDR_SET_FRAME, value);
    if (track_epoch != epoch) begin
      clear_sets();
      track_epoch = epoch;
      track_synced = 1'b0;
    end
    count = value[23:16];
    first = value[15:0];

    // a zero count is a copy not yet renewed; after a core reset the old copy stands until set 1 shows
    if (count == 0) begin
      return;
    end
    if (!track_synced) begin
      if (count != 1) begin
        return;
      end
      track_synced = 1'b1;
    end
    if (!set_seen[count]) begin
      if (count < set_count) begin
        fail($sformatf("SET_FRAME set count went back from %0d to %0d", set_count, count));
      end
      if (set_count > 0 && first < set_first[set_count]) begin
        fail($sformatf("SET_FRAME first frame went back from %0d to %0d", set_first[set_count], first));
      end
      if (count > set_count + 1 && set_count > 0) begin
        note($sformatf("SET_FRAME went from set %0d to set %0d; the sets between are taken as unused", set_count, count));
      end
      set_seen[count] = 1'b1;
      set_first[count] = first;
      set_count = count;
      note($sformatf("SET_FRAME: set %0d in force from frame %0d", count, first));
    end else if (set_first[count] != first) begin
      fail($sformatf("SET_FRAME first frame of set %0d changed from %0d to %0d", count, set_first[count], first));
    end else if (count != set_count) begin
      fail($sformatf("SET_FRAME went back to set %0d after set %0d", count, set_count));
    end
  endtask

  // until SET_FRAME reads the given set count
  task automatic wait_set_count(input integer target, input integer limit_ns);
    real start;
    start = $realtime;
    watch_set_frame();
    while (set_count < target) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("SET_FRAME stayed at set %0d, waiting for set %0d", set_count, target));
      end
      watch_set_frame();
    end
    if (set_count != target) begin
      fail($sformatf("SET_FRAME shows set %0d, expected %0d", set_count, target));
    end
  endtask

  // after a core reset: the committed set arrives as set 1, first used by frame 0
  task automatic wait_first_set(input integer set);
    reg [31:0] value;
    wait_status(3'b111, 3'b000, 3000, "the committed tables to reach the core");
    wait_set_count(1, 1000);
    read_register(ADDR_SET_FRAME, value);
    if (value != 32'h0001_0000) begin
      fail($sformatf("SET_FRAME 0x%08h after the reset, expected 0x00010000", value));
    end
    set_table[1] = set;
  endtask

  // every frame sent in this epoch used the set that SET_FRAME bound it to
  task automatic check_binding;
    integer frame;
    integer count;
    integer set;
    for (frame = 0; frame < frames_out; frame = frame + 1) begin
      set = -1;
      for (count = 1; count <= set_count; count = count + 1) begin
        if (set_seen[count] && set_first[count] <= frame) begin
          set = set_table[count];
          if (set < 0) begin
            fail($sformatf("bench: no table set recorded for set %0d", count));
          end
        end
      end
      if (set < 0) begin
        fail($sformatf("no SET_FRAME entry covers frame %0d", frame));
      end
      if (!frame_match[frame % FRAME_SLOTS][set]) begin
        fail($sformatf("frame %0d did not decode with table set %0d (0 reset, 1 alternate) that SET_FRAME binds it to", frame, set));
      end
    end
    note($sformatf("table binding of %0d frames checked against SET_FRAME", frames_out));
  endtask

  // at least one frame of the range decodes differently with the alternate tables
  task automatic require_difference(input integer first, input integer last);
    integer frame;
    reg found;
    found = 1'b0;
    for (frame = first; frame <= last; frame = frame + 1) begin
      if (sets_differ(expected_vector[frame % FRAME_SLOTS])) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("vectors: frames %0d to %0d give the same words with both table sets, so the check is void", first, last));
    end
  endtask

  // counters once the status copies have settled
  task automatic check_counters;
    reg [31:0] value;
    repeat (60) @(negedge hclk);
    read_register(ADDR_FRAMES_IN, value);
    if (value[15:0] != frames_in[15:0]) begin
      fail($sformatf("FRAMES_IN reads %0d, %0d frames were received", value[15:0], frames_in));
    end
    read_register(ADDR_FRAMES_OUT, value);
    if (value[15:0] != frames_out[15:0]) begin
      fail($sformatf("FRAMES_OUT reads %0d, %0d frames were sent", value[15:0], frames_out));
    end
    read_register(ADDR_SOF_ERRORS, value);
    if (value != {abandoned_frames[15:0], discarded_beats[15:0]}) begin
      fail($sformatf("SOF_ERRORS reads 0x%08h, expected %0d abandoned frames and %0d discarded beats",
                     value, abandoned_frames, discarded_beats));
    end
    note($sformatf("counters: %0d frames in, %0d out, %0d beats discarded, %0d frames abandoned",
                   frames_in, frames_out, discarded_beats, abandoned_frames));
  endtask

  task automatic expect_set_frame(input [31:0] expected);
    reg [31:0] value;
    read_register(ADDR_SET_FRAME, value);
    if (value != expected) begin
      fail($sformatf("SET_FRAME reads 0x%08h, expected 0x%08h", value, expected));
    end
  endtask

  // power-on reset of both domains
  task automatic startup;
    note("power-on reset");
    repeat (7) @(posedge hclk);
    @(negedge hclk);
    hresetn_level = 1'b1;
    @(posedge hclk);
    @(posedge clk);
    rst_n_level = 1'b1;
    @(negedge clk);
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after power-on");
  endtask

  // Sustained throughput. The figure is taken between the last output words of
  // frames in the later half of the run, over an even number of intervals so
  // that both engine pairs count equally.
  task automatic run_workload;
    integer frames;
    integer intervals;
    integer first;
    real per_frame;
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 12;
    end
    startup();
    note($sformatf("workload: %0d frames offered whenever smp_ready is high, bit_ready high", frames));
    push_frames(0, frames);
    wait_frames_out(frames, 1'b1);

    // report the steady-state frame period
    intervals = ((frames - 1) / 2) & ~1;
    if (intervals < 2) begin
      fail("workload: at least 5 frames are needed to measure the frame period");
    end
    first = frames - 1 - intervals;
    per_frame = (last_word_cycle[frames - 1] - last_word_cycle[first]) * 1.0 / intervals;
    $display("FIGURE cycles_per_frame %0.1f", per_frame);
    $display("FIGURE first_frame_latency_cycles %0d", last_word_cycle[0] - first_beat_cycle);
    check_counters();
    expect_set_frame(32'h0001_0000);
    expect_status(3'b000, "after the workload");
    if (per_frame > 1200.0) begin
      fail($sformatf("frame period %0.1f cycles is above 1,200", per_frame));
    end
  endtask

  task automatic run_core_reset_traffic;
    startup();
    gap_percent = 10;
    push_frames(0, 5);
    wait_input(2, 300, 8000);
    note($sformatf("core reset while beat %0d of frame 2 is being taken", receive_count));

    // the rest of frame 2 follows without smp_sof and must be discarded
    core_reset_pulse(10.5 + $urandom_range(90, 0) / 10.0);
    wait_first_set(SET_RESET);
    wait_frames_out(2, 1'b1);
    if (discarded_beats == 0) begin
      fail("bench sequence: no beat was offered between the core reset and the next smp_sof");
    end
    check_counters();
    expect_set_frame(32'h0001_0000);
  endtask

  task automatic run_core_reset_output;
    integer start;
    startup();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    push_frames(0, 4);
    start = cycle;
    while (!(frames_out == 0 && out_word >= 200)) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("timeout waiting for frame 0 on the bit port");
      end
    end

    // hold a word on the port, then reset
    ready_mode = READY_HOLD;
    start = cycle;
    while (!bit_valid) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail("no word offered on the bit port in the middle of frame 0");
      end
    end
    wait_cycles(3);
    note($sformatf("core reset with word %0d of frame 0 stalled on the bit port", out_word));
    core_reset_pulse(15.0);
    ready_mode = READY_RANDOM;
    flush_samples();
    push_frames(4, 2);
    wait_first_set(SET_RESET);
    wait_frames_out(2, 1'b1);
    check_counters();
  endtask

  task automatic run_fabric_reset;
    integer base_count;
    reg [31:0] value;
    startup();
    gap_percent = 15;
    push_frames(0, 4);

    // uncommitted shadow writes must vanish with the fabric reset
    write_tables(SET_ALT, 3'd0);
    check_shadow_all();
    wait_input(1, 500, 8000);
    watch_set_frame();
    base_count = set_count;
    note("fabric reset in mid-traffic");
    fabric_reset_pulse(2 + $urandom_range(2, 0));

    // reset values, with the reset set committed
    read_register(ADDR_STATUS, value);
    if (value[1:0] != 2'b10 || value[31:3] != 0) begin
      fail($sformatf("STATUS 0x%08h after the fabric reset, expected COMMIT_PENDING set and CORE_RESET clear", value));
    end
    read_register(ADDR_COMMIT, value);
    if (value != 32'd1) begin
      fail($sformatf("COMMIT 0x%08h after the fabric reset, expected 1", value));
    end
    check_shadow_all();
    expect_shadow_set(SET_RESET);

    // the reset set is sent again and becomes one more set
    wait_status(3'b111, 3'b000, 20000, "the reset set to be put in force");
    wait_set_count(base_count + 1, 2000);
    set_table[base_count + 1] = SET_RESET;
    wait_frames_out(4, 1'b1);
    check_binding();
    check_counters();
    wait_set_count(base_count + 1, 100);
  endtask

  // a write and a read-back in the first cycle after hresetn rises
  task automatic fabric_first_access(input integer low_cycles, input [11:0] addr);
    integer write_id;
    integer read_id;
    integer id_id;
    reg [31:0] value;
    @(negedge hclk);
    hresetn_level = 1'b0;
    repeat (low_cycles) @(negedge hclk);
    value = $urandom();
    push_access(1'b1, addr, 3'd2, value, write_id);
    push_access(1'b0, addr, 3'd2, 32'd0, read_id);
    push_access(1'b0, ADDR_ID, 3'd2, 32'd0, id_id);
    hresetn_level = 1'b1;
    @(posedge hclk);
    wait_transfer(write_id);
    wait_transfer(read_id);
    wait_transfer(id_id);
    if (transfer_error[slot_of(write_id)] || transfer_error[slot_of(read_id)]) begin
      fail("transfer in the first cycle after hresetn rose was not served");
    end
    note($sformatf("first-cycle write of 0x%08h to 0x%03h read back", value, addr));
  endtask

  task automatic run_first_access;
    note("power-on with an AHB write and read-back in the first cycle after hresetn rises");
    repeat (4) @(posedge hclk);
    fabric_first_access(4, 12'h104);
    check_shadow_all();

    // a sample waits on the port from the first cycle after rst_n rises
    wait_cycles(5);
    @(negedge clk);
    push_frames(0, 2);
    @(posedge clk);
    rst_n_level = 1'b1;
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after power-on");

    // fabric reset in mid-traffic, again with a first-cycle access
    wait_input(1, 100, 8000);
    note("fabric reset in mid-traffic");
    fabric_first_access(2, 12'h118);
    check_shadow_all();
    wait_frames_out(1, 1'b1);

    // core reset, with a sample offered in the first cycle after rst_n rises
    @(posedge clk);
    rst_n_level = 1'b0;
    @(negedge clk);
    note("core reset with frame 1 in flight");
    flush_samples();
    wait_cycles(14);
    @(negedge clk);
    push_frames(2, 1);
    @(posedge clk);
    rst_n_level = 1'b1;
    note("core reset released with a sample offered");
    wait_first_set(SET_RESET);
    wait_frames_out(1, 1'b1);
    check_counters();
  endtask

  task automatic run_commit;
    integer frames;
    integer base_count;
    integer first;
    reg error;
    reg [31:0] value;
    frames = 8;
    startup();
    allowed_sets = 2'b11;
    push_frames(0, frames);
    wait_input(2, 0, 8000);

    // write and commit the alternate set in mid-traffic
    write_tables(SET_ALT, 3'd2);
    check_shadow_all();
    expect_shadow_set(SET_ALT);
    watch_set_frame();
    base_count = set_count;
    expect_status(3'b000, "before the commit");
    note("commit of the alternate tables in mid-traffic");
    commit_tables(RESP_OKAY, error);
    read_register(ADDR_COMMIT, value);
    if (value != 32'd1) begin
      fail($sformatf("COMMIT reads 0x%08h right after the commit, expected COMMIT_PENDING", value));
    end
    wait_status(3'b111, 3'b000, 20000, "the alternate set to be put in force");
    wait_set_count(base_count + 1, 2000);
    set_table[base_count] = SET_RESET;
    set_table[base_count + 1] = SET_ALT;
    first = set_first[base_count + 1];
    if (first < 1) begin
      fail("bench sequence: no frame was bound before the commit");
    end

    // run until two frames after the first one of the new set
    if (first + 2 > frames) begin
      push_frames(frames, first + 2 - frames);
      frames = first + 2;
    end
    wait_frames_out(frames, 1'b1);
    require_difference(first, frames - 1);
    check_binding();
    check_counters();
    expect_set_frame({8'd0, base_count[7:0] + 8'd1, first[15:0]});
    low_beta_banks(frames);
  endtask

  // frames of both parities in the range decode differently with the low-beta tables
  task automatic require_low_difference(input integer first, input integer last);
    integer frame;
    integer vector;
    integer word;
    reg [1:0] found;
    found = 2'b00;
    for (frame = first; frame <= last; frame = frame + 1) begin
      vector = expected_vector[frame % FRAME_SLOTS];
      for (word = 0; word < FRAME_WORDS; word = word + 1) begin
        if (word_low_memory[vector * FRAME_WORDS + word] != word_memory[vector * FRAME_WORDS + word]) begin
          found[frame % 2] = 1'b1;
        end
      end
    end
    if (found != 2'b11) begin
      fail($sformatf("vectors: frames %0d to %0d of one parity give the same words with the low-beta and the reset set, so the check is void", first, last));
    end
  endtask

  // The low-beta set is committed twice, so that it goes into each bank of
  // every engine in turn, and the extra frames follow each commit. After the
  // second commit each extra frame is sent twice in a row, which takes it
  // through both engine pairs. With every beta below 32 no soft value
  // without a competitor reaches the clamp, so each beta bit shows in the
  // words.
  task automatic low_beta_banks(inout integer frames);
    integer round;
    integer base_count;
    integer first;
    integer index;
    integer copy;
    reg error;
    allowed_sets = 3'b111;
    write_tables(SET_LOW, 3'd0);
    check_shadow_all();
    expect_shadow_set(SET_LOW);

    for (round = 0; round < 2; round = round + 1) begin
      watch_set_frame();
      base_count = set_count;
      expect_status(3'b000, "before the low-beta commit");
      note($sformatf("commit %0d of the low-beta tables with the decoder idle", round + 1));
      commit_tables(RESP_OKAY, error);
      wait_status(3'b111, 3'b000, 20000, "the low-beta set to be put in force");
      wait_set_count(base_count + 1, 2000);
      set_table[base_count + 1] = SET_LOW;

      // every frame is out, so the next one is the first of the new set
      first = frames;
      if (set_first[base_count + 1] != first) begin
        fail($sformatf("SET_FRAME gives frame %0d as the first of the low-beta set, expected %0d", set_first[base_count + 1], first));
      end
      for (index = 0; index < extra_count; index = index + 1) begin
        for (copy = 0; copy <= round; copy = copy + 1) begin
          push_segment(extra_vector(index), 0, FRAME_BEATS, 1'b1);
          frames = frames + 1;
        end
      end
      wait_frames_out(frames, 1'b1);
      require_low_difference(first, frames - 1);
      check_binding();
    end
    check_counters();
    expect_set_frame({8'd0, set_count[7:0], first[15:0]});
  endtask

  task automatic run_ahb_in_core_reset;
    reg error;
    reg [31:0] value;
    startup();
    push_frames(0, 3);
    wait_input(1, 200, 8000);
    expect_status(3'b000, "before the core reset");

    // core reset held while the fabric side is used
    @(posedge clk);
    rst_n_level = 1'b0;
    @(negedge clk);
    note("core reset asserted for AHB traffic");
    allowed_sets = 2'b10;
    wait_status(3'b001, 3'b001, 100, "CORE_RESET");

    // no transfer may start while the core is in reset
    read_register(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[2] != 1'b0) begin
      fail($sformatf("STATUS 0x%08h in core reset, expected CORE_RESET set and TRANSFER_BUSY clear", value));
    end

    // a commit that the next one replaces
    commit_tables(RESP_OKAY, error);
    expect_status(3'b011, "after a commit in core reset");
    write_tables(SET_ALT, 3'd0);
    write_tables(SET_ALT, 3'd1);
    check_shadow_all();
    read_register(ADDR_FRAMES_IN, value);
    read_register(ADDR_FRAMES_OUT, value);
    read_register(ADDR_SET_FRAME, value);
    read_register(ADDR_SOF_ERRORS, value);
    read_register(ADDR_ID, value);
    read_register(ADDR_COMMIT, value);
    if (value != 32'd1) begin
      fail($sformatf("COMMIT reads 0x%08h in core reset, expected COMMIT_PENDING", value));
    end
    commit_tables(RESP_OKAY, error);
    expect_status(3'b011, "after the replacing commit");
    note("alternate set committed in core reset");

    // release with new frames
    flush_samples();
    @(posedge clk);
    rst_n_level = 1'b1;
    @(negedge clk);
    note("core reset released");
    push_frames(3, 2);
    wait_first_set(SET_ALT);
    wait_frames_out(2, 1'b1);
    require_difference(0, 1);
    check_binding();
    check_counters();
    idle_gaps();
  endtask

  // until the framer has taken the given words of the frame being sent
  task automatic wait_out_word(input integer frame, input integer word);
    integer start;
    start = cycle;
    while (frames_out < frame || (frames_out == frame && out_word < word)) begin
      @(negedge clk);
      if (cycle - start > 12000) begin
        fail($sformatf("timeout waiting for word %0d of frame %0d on the bit port", word, frame));
      end
    end
  endtask

  // Send frames one at a time into a decoder whose engines have been idle
  // for a long time, and hold the framer twice in each frame, so that load
  // beats, decision reads and releases reach engines behind a closed idle
  // gate. The vectors go to the other engine pair than in the other runs.
  // The engine pairs are alike, so a frame's latency through the idle
  // decoder must not depend on its pair.
  task automatic idle_gaps;
    integer vectors [0:3];
    integer latency [0:3];
    integer index;
    integer frame;
    integer least;
    integer most;
    integer base_count;
    reg error;
    allowed_sets = 2'b11;
    vectors[0] = 1;
    vectors[1] = 8;
    vectors[2] = 9;
    vectors[3] = 2;
    note($sformatf("idle gaps of %0d cycles before each frame and framer pause", IDLE_GAP));
    for (index = 0; index < 4; index = index + 1) begin
      // before frames 1 and 2, a commit into idle engines writes a bank that holds the other set
      if (index == 2) begin
        write_tables(SET_RESET, 3'd2);
      end
      wait_cycles(IDLE_GAP);
      if (index == 1 || index == 2) begin
        watch_set_frame();
        base_count = set_count;
        commit_tables(RESP_OKAY, error);
        wait_status(3'b111, 3'b000, 20000, "the set committed into idle engines to be put in force");
        wait_set_count(base_count + 1, 2000);
        set_table[base_count + 1] = (index == 1) ? SET_ALT : SET_RESET;
      end
      frame = frames_in;
      push_segment(vectors[index] % vector_count, 0, FRAME_BEATS, 1'b1);
      wait_out_word(frame, 100);
      ready_mode = READY_HOLD;
      wait_cycles(IDLE_GAP);
      ready_mode = READY_ALWAYS;
      wait_out_word(frame, 340);
      ready_mode = READY_HOLD;
      wait_cycles(IDLE_GAP);
      ready_mode = READY_ALWAYS;
      wait_frames_out(frame + 1, 1'b0);
      latency[index] = first_offer_cycle[frame % FRAME_SLOTS] - last_beat_cycle[frame % FRAME_SLOTS];
      note($sformatf("frame %0d: first word offered %0d cycles after its last beat", frame, latency[index]));
    end
    least = latency[0];
    most = latency[0];
    for (index = 1; index < 4; index = index + 1) begin
      least = (latency[index] < least) ? latency[index] : least;
      most = (latency[index] > most) ? latency[index] : most;
    end
    $display("FIGURE idle_frame_latency_cycles %0d", most);
    if (most - least > 8) begin
      fail($sformatf("latency through the idle decoder ranges from %0d to %0d cycles between the engine pairs", least, most));
    end
    check_binding();
    check_counters();
  endtask

  task automatic run_backpressure;
    integer frames;
    integer start;
    integer refused;
    integer offers;
    frames = 8;
    startup();
    ready_mode = READY_HOLD;
    push_frames(0, frames);
    note("bit_ready held low until the frame store is full");
    refused = refused_cycles;
    start = cycle;
    while (refused_cycles - refused < 600) begin
      @(negedge clk);
      if (cycle - start > 16000) begin
        fail($sformatf("smp_ready did not fall with bit_ready held low (%0d frames in)", frames_in));
      end
    end
    note($sformatf("smp_ready low with %0d frames in and none sent", frames_in));
    if (frames_out != 0) begin
      fail("bench: a frame was sent while bit_ready was low");
    end

    // long and short stalls
    ready_mode = READY_BURSTS;
    note("bit_ready in random bursts");
    wait_frames_out(frames - 3, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    note("bit_ready random, 50%");
    wait_frames_out(frames, 1'b0);
    note($sformatf("at most %0d frames held", held_max));
    check_counters();

    // Keep the store full with frames back to back and framer pauses, so that
    // the smp_sof beat of the next frame is offered right after the last beat
    // of a frame while every slot is held. The vectors move to the other
    // engine pair.
    offers = full_sof_offers;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    note("full store, bit_ready random 40%");
    push_frames_shifted(frames, 12, 1);
    frames = frames + 12;
    wait_frames_out(frames - 5, 1'b0);

    // pause the framer after every word, 0 to 3 cycles
    ready_mode = READY_WORDS;
    note("bit_ready paused after every word");
    wait_frames_out(frames, 1'b0);
    $display("FIGURE full_store_sof_offers %0d", full_sof_offers - offers);
    if (full_sof_offers - offers < 4) begin
      fail($sformatf("bench sequence: only %0d smp_sof beats met a full store right after a last beat", full_sof_offers - offers));
    end
    check_counters();
  endtask

  task automatic run_sof;
    startup();
    gap_percent = 12;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    note("smp_sof cases: early, late, missing");

    // frame 0, then an early smp_sof one beat short of a frame
    push_segment(vector_of(0), 0, FRAME_BEATS, 1'b1);
    push_segment(vector_of(1), 0, FRAME_BEATS - 1, 1'b1);
    push_segment(vector_of(2), 0, FRAME_BEATS, 1'b1);

    // late smp_sof: 37 beats past the end
    push_segment(vector_of(3), 0, FRAME_BEATS, 1'b1);
    push_segment(vector_of(4), 0, 37, 1'b0);

    // missing smp_sof: a whole frame without it
    push_segment(vector_of(4), 0, FRAME_BEATS, 1'b0);
    push_segment(vector_of(5), 0, FRAME_BEATS, 1'b1);

    // early smp_sof restarting the same frame
    push_segment(vector_of(6), 0, 200, 1'b1);
    push_segment(vector_of(6), 0, FRAME_BEATS, 1'b1);

    wait_frames_out(5, 1'b1);
    if (frames_in != 5 || abandoned_frames != 2 || discarded_beats != 37 + FRAME_BEATS) begin
      fail($sformatf("bench: sample model gives %0d frames, %0d abandoned, %0d discarded", frames_in, abandoned_frames, discarded_beats));
    end
    check_counters();
  endtask

  task automatic run_ahb_protocol;
    integer index;
    integer id;
    integer size;
    reg [31:0] value;
    reg [31:0] written;
    startup();
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    push_frames(0, 1);

    // identification in every size
    note("AHB: reads of every size and lane");
    ahb_read(ADDR_ID, 3'd2, value);
    for (index = 0; index < 4; index = index + 2) begin
      ahb_read(ADDR_ID + index, 3'd1, value);
    end
    for (index = 0; index < 4; index = index + 1) begin
      ahb_read(ADDR_ID + index, 3'd0, value);
      ahb_read(ADDR_STATUS + index, 3'd0, value);
      ahb_read(ADDR_COMMIT + index, 3'd0, value);
    end

    // ERROR causes
    note("AHB: ERROR responses");
    ahb_write(ADDR_ID, 3'd2, 32'hFFFFFFFF);
    ahb_write(ADDR_STATUS + 1, 3'd0, 32'hFF);
    ahb_write(ADDR_FRAMES_IN, 3'd1, 32'hFFFF);
    ahb_write(ADDR_FRAMES_OUT, 3'd2, 32'h1234);
    ahb_write(ADDR_SET_FRAME + 2, 3'd1, 32'hFFFF);
    ahb_write(ADDR_SOF_ERRORS + 3, 3'd0, 32'hFF);
    ahb_read(12'h00C, 3'd2, value);
    ahb_read(12'h020, 3'd2, value);
    ahb_read(12'h0FC, 3'd2, value);
    ahb_read(12'h124, 3'd2, value);
    ahb_read(12'h200, 3'd0, value);
    ahb_read(12'hFFC, 3'd2, value);
    ahb_write(12'h00C, 3'd2, 32'd1);
    ahb_write(12'h124, 3'd0, 32'hFF);
    ahb_write(12'h800, 3'd2, 32'hFFFFFFFF);
    ahb_read(ADDR_TABLES + 2, 3'd2, value);
    ahb_read(ADDR_TABLES + 1, 3'd1, value);
    ahb_write(ADDR_TABLES + 1, 3'd2, 32'hFFFFFFFF);
    ahb_write(ADDR_TABLES + 3, 3'd1, 32'hFFFF);
    ahb_write(ADDR_CODE + 1, 3'd1, 32'hFFFF);
    for (size = 3; size < 8; size = size + 1) begin
      ahb_read(ADDR_TABLES, size, value);
      ahb_write(ADDR_TABLES + 8, size, 32'hFFFFFFFF);
    end
    ahb_read(ADDR_ID, 3'd3, value);
    if (error_responses < 31) begin
      fail($sformatf("bench: only %0d ERROR responses seen", error_responses));
    end
    check_shadow_all();
    expect_shadow_set(SET_RESET);

    // byte, halfword and word writes with junk in the unused lanes
    note("AHB: byte, halfword and word writes");
    for (index = 0; index < SHADOW_BYTES; index = index + 1) begin
      ahb_write(ADDR_TABLES + index, 3'd0, $urandom());
    end
    check_shadow_all();
    for (index = 0; index < SHADOW_BYTES; index = index + 2) begin
      ahb_write(ADDR_TABLES + index, 3'd1, $urandom());
      ahb_read(ADDR_TABLES + (index ^ 2), 3'd1, value);
    end
    for (index = 0; index < SHADOW_BYTES; index = index + 4) begin
      ahb_write(ADDR_TABLES + index, 3'd2, $urandom());
      ahb_read(ADDR_TABLES + index + 1, 3'd0, value);
      ahb_read(ADDR_TABLES + index + 3, 3'd0, value);
    end
    check_shadow_all();

    // COMMIT writes without bit 0 do nothing
    ahb_write(ADDR_COMMIT, 3'd2, 32'hFFFFFFFE);
    ahb_write(ADDR_COMMIT + 1, 3'd0, 32'hFF);
    ahb_write(ADDR_COMMIT + 2, 3'd1, 32'hFFFF);
    expect_status(3'b000, "after COMMIT writes without bit 0");

    // back-to-back write and read of one register
    note("AHB: pipelined transfers, IDLE, BUSY and other slaves");
    written = $urandom();
    push_access(1'b1, ADDR_TABLES + 12, 3'd2, written, id);
    push_access(1'b0, ADDR_TABLES + 12, 3'd2, 32'd0, id);
    push_access(1'b1, ADDR_TABLES + 17, 3'd0, $urandom(), id);
    push_access(1'b0, ADDR_TABLES + 16, 3'd2, 32'd0, id);
    push_access(1'b1, ADDR_CODE, 3'd0, 32'hFF, id);
    push_access(1'b0, ADDR_CODE, 3'd2, 32'd0, id);
    wait_transfer(id);

    // IDLE and BUSY take nothing and answer OKAY even where a transfer would be refused
    push_transfer(1'b1, HTRANS_IDLE, 1'b1, ADDR_TABLES, 3'd2, 32'hFFFFFFFF, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_BUSY, 1'b1, ADDR_TABLES + 4, 3'd2, 32'hFFFFFFFF, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_IDLE, 1'b1, 12'hFFF, 3'd7, 32'hFFFFFFFF, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_BUSY, 1'b0, ADDR_ID + 1, 3'd2, 32'd0, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_IDLE, 1'b1, ADDR_COMMIT, 3'd2, 32'h1, RESP_OKAY, 0, 1'b0, id);
    push_access(1'b0, ADDR_TABLES, 3'd2, 32'd0, id);
    push_access(1'b0, ADDR_TABLES + 4, 3'd2, 32'd0, id);
    wait_transfer(id);
    expect_status(3'b000, "after an IDLE transfer to COMMIT");

    // transfers to other slaves, with and without wait states
    push_transfer(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_TABLES, 3'd2, 32'hFFFFFFFF, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_COMMIT, 3'd2, 32'h1, RESP_OKAY, 3, 1'b0, id);
    written = $urandom();
    push_access(1'b1, ADDR_TABLES + 4, 3'd2, written, id);
    push_access(1'b0, ADDR_TABLES + 4, 3'd2, 32'd0, id);
    wait_transfer(id);
    expect_status(3'b000, "after a COMMIT write to another slave");

    // an address phase seen only while ahb_hready is low must be ignored
    push_transfer(1'b0, HTRANS_NONSEQ, 1'b0, ADDR_ID, 3'd2, 32'd0, RESP_OKAY, 2, 1'b0, id);
    push_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_TABLES + 8, 3'd2, 32'hFFFFFFFF, RESP_EITHER, 0, 1'b1, id);
    push_access(1'b0, ADDR_TABLES + 8, 3'd2, 32'd0, id);
    push_transfer(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_TABLES, 3'd2, 32'hFFFFFFFF, RESP_OKAY, 4, 1'b0, id);
    push_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_COMMIT, 3'd2, 32'h1, RESP_EITHER, 0, 1'b1, id);
    push_access(1'b0, ADDR_COMMIT, 3'd2, 32'd0, id);
    wait_transfer(id);
    expect_status(3'b000, "after a withdrawn COMMIT address phase");

    // a transfer held through the first ERROR cycle is taken once
    written = $urandom();
    push_access(1'b1, 12'h00C, 3'd2, 32'd1, id);
    push_access(1'b1, ADDR_TABLES + 24, 3'd2, written, id);
    push_access(1'b0, ADDR_TABLES + 24, 3'd2, 32'd0, id);
    push_access(1'b0, 12'h300, 3'd2, 32'd0, id);
    push_access(1'b0, ADDR_ID, 3'd2, 32'd0, id);
    wait_transfer(id);

    // an incrementing burst with a BUSY cycle
    push_transfer(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_TABLES + 16, 3'd2, $urandom(), RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_BUSY, 1'b1, ADDR_TABLES + 20, 3'd2, 32'hFFFFFFFF, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b1, ADDR_TABLES + 20, 3'd2, $urandom(), RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b1, ADDR_TABLES + 24, 3'd2, $urandom(), RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b1, ADDR_TABLES + 28, 3'd2, $urandom(), RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_TABLES + 16, 3'd2, 32'd0, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b0, ADDR_TABLES + 20, 3'd2, 32'd0, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b0, ADDR_TABLES + 24, 3'd2, 32'd0, RESP_OKAY, 0, 1'b0, id);
    push_transfer(1'b1, HTRANS_SEQ, 1'b0, ADDR_TABLES + 28, 3'd2, 32'd0, RESP_OKAY, 0, 1'b0, id);
    wait_transfer(id);
    check_shadow_all();

    // the shadow writes were never committed
    note("AHB: frame 0 must still use the reset tables");
    wait_frames_out(1, 1'b1);
    check_binding();
    check_counters();
    expect_set_frame(32'h0001_0000);
    expect_status(3'b000, "at the end");
  endtask

  // read STATUS in every address phase until COMMIT_PENDING reads 0, with the COMMIT write in the next one
  task automatic commit_at_once(input string what);
    real start;
    note($sformatf("commit of %s as soon as COMMIT_PENDING reads 0", what));
    wait_transfer(transfer_put - 1);
    poll_reads = 0;
    poll_commit_id = -1;
    poll_armed = 1'b1;
    start = $realtime;
    while (poll_commit_id < 0) begin
      @(negedge hclk);
      if ($realtime - start > 100000.0) begin
        fail($sformatf("COMMIT_PENDING stayed set before the commit of %s", what));
      end
    end
    wait_transfer(poll_commit_id);
    watch_set_frame();
  endtask

  task automatic run_commit_twice;
    integer frames;
    integer base_count;
    integer busy_reads;
    reg error;
    reg [31:0] status;
    frames = 8;
    startup();
    allowed_sets = 2'b11;
    push_frames(0, frames);
    wait_input(2, 0, 8000);
    watch_set_frame();
    base_count = set_count;
    set_table[base_count] = SET_RESET;

    // set B: the alternate tables
    write_tables(SET_ALT, 3'd2);
    expect_status(3'b000, "before the first commit");
    note("commit of set B (alternate tables)");
    commit_tables(RESP_OKAY, error);
    wait_status(3'b111, 3'b000, 20000, "set B to be put in force");
    wait_set_count(base_count + 1, 2000);
    set_table[base_count + 1] = SET_ALT;

    // set C: the reset tables, at once
    write_tables(SET_RESET, 3'd1);
    expect_status(3'b000, "before the second commit");
    note("commit of set C (reset tables)");
    commit_tables(RESP_OKAY, error);

    // a commit while the transfer is busy is refused and changes nothing
    write_tables(SET_ALT, 3'd2);
    busy_reads = 0;
    read_register(ADDR_STATUS, status);
    while (status[2:1] != 2'b11) begin
      busy_reads = busy_reads + 1;
      if (busy_reads > 2000 || status[1] == 1'b0) begin
        fail($sformatf("set C transfer never seen busy (STATUS 0x%0h)", status));
      end
      watch_set_frame();
      read_register(ADDR_STATUS, status);
    end
    commit_tables(RESP_ERROR, error);
    note("COMMIT during TRANSFER_BUSY refused");
    expect_shadow_set(SET_ALT);
    wait_status(3'b111, 3'b000, 30000, "set C to be put in force");
    wait_set_count(base_count + 2, 2000);
    set_table[base_count + 2] = SET_RESET;
    if (set_first[base_count + 2] == set_first[base_count + 1]) begin
      note("set B was in force for no frame");
    end

    // run until two frames after the first one of set C
    if (set_first[base_count + 2] + 2 > frames) begin
      push_frames(frames, set_first[base_count + 2] + 2 - frames);
      frames = set_first[base_count + 2] + 2;
    end
    wait_frames_out(frames, 1'b1);
    require_difference(0, frames - 1);
    check_binding();
    check_counters();
    wait_set_count(base_count + 2, 100);

    // Commit as soon as COMMIT_PENDING reads 0, three times with frames
    // flowing. A 0 must mean that the next commit is taken.
    note("commits in the transfer after COMMIT_PENDING reads 0");
    push_frames_shifted(frames, 8, 1);
    frames = frames + 8;
    wait_input(frames_in + 1, 0, 8000);
    watch_set_frame();
    base_count = set_count;
    commit_at_once("set D (alternate tables)");
    set_table[base_count + 1] = SET_ALT;
    write_tables(SET_RESET, 3'd2);
    commit_at_once("set E (reset tables)");
    set_table[base_count + 2] = SET_RESET;
    write_tables(SET_ALT, 3'd2);
    commit_at_once("set F (alternate tables)");
    set_table[base_count + 3] = SET_ALT;
    wait_status(3'b010, 3'b000, 30000, "set F to be put in force");
    wait_set_count(base_count + 3, 2000);
    if (set_first[base_count + 3] + 2 > frames) begin
      push_frames_shifted(frames, set_first[base_count + 3] + 2 - frames, 1);
      frames = set_first[base_count + 3] + 2;
    end
    wait_frames_out(frames, 1'b1);
    check_binding();
    check_counters();

    // The same after a core reset: COMMIT_PENDING stays set through the resend
    // of set F, and the commit after it reads 0 is taken.
    write_tables(SET_RESET, 3'd0);
    core_reset_pulse(12.0);
    flush_samples();
    push_frames(0, 4);
    frames = 4;
    commit_at_once("set G (reset tables) after the core reset");
    wait_status(3'b010, 3'b000, 30000, "set G to be put in force");
    wait_set_count(2, 2000);
    set_table[1] = SET_ALT;
    set_table[2] = SET_RESET;
    if (set_first[2] + 2 > frames) begin
      push_frames(frames, set_first[2] + 2 - frames);
      frames = set_first[2] + 2;
    end
    wait_frames_out(frames, 1'b1);
    check_binding();
    check_counters();
    wait_set_count(2, 100);
  endtask

  task automatic run_fabric_reset_commit;
    integer frames;
    integer round;
    integer base_count;
    integer reads;
    reg error;
    reg [31:0] value;
    frames = 4;
    startup();
    allowed_sets = 2'b11;
    push_frames(0, frames);
    watch_set_frame();
    set_table[set_count] = SET_RESET;
    for (round = 0; round < 3; round = round + 1) begin
      // let the frames of the spare bank finish so that the next set is taken at once
      if (round > 0) begin
        wait_frames_out(set_first[set_count], 1'b1);
      end
      if (frames < frames_in + 3) begin
        push_frames(frames, frames_in + 3 - frames);
        frames = frames_in + 3;
      end
      wait_input(frames_in + 1, 0, 8000);
      watch_set_frame();
      base_count = set_count;
      write_tables(SET_ALT, 3'd2);
      expect_status(3'b000, "before the commit");
      commit_tables(RESP_OKAY, error);

      // fabric reset midway through the transfer, at once, or once the set is in force
      value = 32'd0;
      if (round == 0) begin
        repeat ($urandom_range(4, 3)) read_register(ADDR_STATUS, value);
      end else if (round == 2) begin
        reads = 0;
        read_register(ADDR_STATUS, value);
        while (value[1]) begin
          reads = reads + 1;
          if (reads > 200) begin
            fail("COMMIT_PENDING did not clear after the commit");
          end
          read_register(ADDR_STATUS, value);
        end
      end
      note($sformatf("fabric reset after the commit, last STATUS 0x%0h", value));
      fabric_reset_pulse(2 + $urandom_range(1, 0));
      read_register(ADDR_COMMIT, value);
      if (value != 32'd1) begin
        fail($sformatf("COMMIT 0x%08h after the fabric reset, expected 1", value));
      end
      check_shadow_all();
      expect_shadow_set(SET_RESET);

      // the reset set ends up in force, after the alternate one or instead of it
      wait_status(3'b111, 3'b000, 30000, "the reset set to be put in force");
      repeat (30) @(negedge hclk);
      watch_set_frame();
      watch_set_frame();
      if (set_count == base_count + 1) begin
        set_table[base_count + 1] = SET_RESET;
        note("the alternate set was discarded");
      end else if (set_count == base_count + 2) begin
        set_table[base_count + 1] = SET_ALT;
        set_table[base_count + 2] = SET_RESET;
        note($sformatf("the alternate set was used from frame %0d to frame %0d", set_first[base_count + 1], set_first[base_count + 2] - 1));
      end else begin
        fail($sformatf("SET_FRAME counts %0d sets after set %0d, expected one or two", set_count, base_count));
      end

      // keep traffic going past the last set change
      if (set_first[set_count] + 2 > frames) begin
        push_frames(frames, set_first[set_count] + 2 - frames);
        frames = set_first[set_count] + 2;
      end
    end
    spare_bank_reset(frames);
    wait_frames_out(frames, 1'b1);
    check_binding();
    check_counters();
  endtask

  // Fabric reset while a transfer waits for the spare bank. Right after a set
  // is put in force, the frames bound to the set before it still hold the
  // other bank, so the next commit is captured and then waits. The reset
  // must discard it, and the reset set follows once the bank is free.
  task automatic spare_bank_reset(inout integer frames);
    integer base_count;
    integer held_frame;
    reg error;
    reg [31:0] value;

    // a set put in force with frames in flight
    wait_status(3'b111, 3'b000, 30000, "the transfer before the spare-bank case");
    if (frames < frames_in + 6) begin
      push_frames(frames, frames_in + 6 - frames);
      frames = frames_in + 6;
    end
    wait_input(frames_in + 1, 0, 8000);
    watch_set_frame();
    base_count = set_count;
    expect_shadow_set(SET_RESET);
    note("commit of the reset tables with frames in flight");
    commit_tables(RESP_OKAY, error);
    wait_status(3'b111, 3'b000, 30000, "the reset set to be put in force");
    wait_set_count(base_count + 1, 2000);
    set_table[base_count + 1] = SET_RESET;
    held_frame = set_first[base_count + 1] - 1;
    if (held_frame < set_first[base_count]) begin
      fail("bench sequence: no frame was bound to the set before, so the spare bank is free");
    end

    // the alternate set, captured while the last frame of the spare bank is still before the bit port
    write_tables(SET_ALT, 3'd2);
    commit_tables(RESP_OKAY, error);
    wait_status(3'b100, 3'b100, 200, "the transfer of the alternate set to start");
    repeat (8) @(negedge hclk);
    if (frames_out >= held_frame) begin
      fail($sformatf("bench sequence: frame %0d, the last on the spare bank, reached the bit port before the fabric reset", held_frame));
    end
    note($sformatf("fabric reset while the alternate set waits for frame %0d to release the spare bank", held_frame));
    fabric_reset_pulse(2 + $urandom_range(1, 0));
    read_register(ADDR_COMMIT, value);
    if (value != 32'd1) begin
      fail($sformatf("COMMIT 0x%08h after the fabric reset, expected 1", value));
    end
    expect_shadow_set(SET_RESET);

    // the reset set alone follows
    wait_status(3'b111, 3'b000, 30000, "the reset set to be put in force");
    repeat (30) @(negedge hclk);
    watch_set_frame();
    watch_set_frame();
    if (set_count != base_count + 2) begin
      fail($sformatf("SET_FRAME counts %0d sets after set %0d, expected the reset set alone", set_count, base_count + 1));
    end
    set_table[base_count + 2] = SET_RESET;
    note($sformatf("one set after the fabric reset, in force from frame %0d, which must decode with the reset set", set_first[base_count + 2]));
    if (set_first[set_count] + 2 > frames) begin
      push_frames(frames, set_first[set_count] + 2 - frames);
      frames = set_first[set_count] + 2;
    end
  endtask

  // order of the STATUS values from a core reset through the resend after it
  function automatic integer status_step(input [31:0] value);
    if (value == 32'h3) begin
      status_step = 0;
    end else if (value == 32'h2) begin
      status_step = 1;
    end else if (value == 32'h6) begin
      status_step = 2;
    end else if (value == 32'h0) begin
      status_step = 3;
    end else begin
      status_step = -1;
    end
  endfunction

  // Release hresetn with a STATUS read in its first cycle and read STATUS in
  // every cycle after it until the reset set is in force. A read while rst_n
  // is settled low must give 0x3, and one while it is settled high must have
  // CORE_RESET clear. A core reset still held is released after reset_reads
  // reads have seen it. Call at a falling edge of hclk with hresetn_level low.
  task automatic status_from_release(input integer reset_reads, input integer first_state);
    integer id;
    integer first;
    integer checked;
    integer slot;
    integer index;
    integer step;
    integer last_step;
    integer in_reset;
    integer idle_read;
    integer busy_read;
    integer release_hcycle;
    integer done_hcycle;
    reg [31:0] value;

    // first read queued for the cycle in which hresetn rises
    push_access(1'b0, ADDR_STATUS, 3'd2, 32'd0, first);
    hresetn_level = 1'b1;
    release_hcycle = hcycle;
    checked = first;
    last_step = 0;
    in_reset = 0;
    idle_read = -1;
    busy_read = -1;
    done_hcycle = 0;
    while (idle_read < 0 || checked < transfer_put) begin
      @(negedge hclk);
      if (idle_read < 0) begin
        push_access(1'b0, ADDR_STATUS, 3'd2, 32'd0, id);
      end

      // check the reads completed at the last edge
      while (checked < transfer_put && transfer_done[slot_of(checked)]) begin
        slot = slot_of(checked);
        index = checked - first;
        value = transfer_rdata[slot];
        if (transfer_error[slot]) begin
          fail($sformatf("STATUS read %0d after hresetn rose was not served", index));
        end
        if (index == 0 && hcycle != release_hcycle + 3) begin
          fail($sformatf("bench sequence: the first STATUS read completed %0d hclk cycles after its release edge, not in the cycle after hresetn rose",
                         hcycle - release_hcycle - 1));
        end
        if (index == 0 && transfer_core_state[slot] != first_state) begin
          fail($sformatf("bench sequence: rst_n was not settled at level %0d at the first STATUS read", first_state - 1));
        end
        if (index > 0 && hcycle != done_hcycle + 1) begin
          fail($sformatf("bench sequence: STATUS read %0d did not follow read %0d back to back", index, index - 1));
        end
        done_hcycle = hcycle;
        step = status_step(value);
        if (step < 0) begin
          fail($sformatf("STATUS read %0d after hresetn rose returned 0x%08h, which is no state of a core reset and the resend after it",
                         index, value));
        end
        if (transfer_core_state[slot] == 1 && value != 32'h3) begin
          fail($sformatf("STATUS read %0d after hresetn rose returned 0x%08h with rst_n low, expected 0x3 (CORE_RESET and COMMIT_PENDING)",
                         index, value));
        end
        if (transfer_core_state[slot] == 2 && value[0]) begin
          fail($sformatf("STATUS read %0d after hresetn rose returned 0x%08h with rst_n high, expected CORE_RESET clear", index, value));
        end
        if (step < last_step) begin
          fail($sformatf("STATUS read %0d returned 0x%08h after a read of a later state", index, value));
        end
        if (step == 2 && busy_read < 0) begin
          busy_read = index;
        end
        if (step == 3 && busy_read < 0) begin
          fail($sformatf("STATUS read %0d shows COMMIT_PENDING clear, but no read showed TRANSFER_BUSY", index));
        end
        if (step == 3 && idle_read < 0) begin
          idle_read = index;
        end
        if (transfer_core_state[slot] == 1) begin
          in_reset = in_reset + 1;
        end
        last_step = step;
        checked = checked + 1;
      end
      if (checked - first > 400) begin
        fail($sformatf("STATUS did not reach 0 within 400 reads after hresetn rose (last 0x%08h)", value));
      end

      // release the core reset once enough reads have seen it
      if (!rst_n_level && in_reset >= reset_reads) begin
        @(posedge clk);
        rst_n_level = 1'b1;
        note($sformatf("rst_n released after %0d STATUS reads of 0x3 from the first cycle after hresetn rose", in_reset));
      end
    end
    if (in_reset < reset_reads) begin
      fail($sformatf("bench sequence: only %0d STATUS reads with rst_n settled low, expected %0d", in_reset, reset_reads));
    end
    note($sformatf("%0d back-to-back STATUS reads: %0d of 0x3 in core reset, TRANSFER_BUSY from read %0d, 0 from read %0d",
                   checked - first, in_reset, busy_read, idle_read));
  endtask

  task automatic run_status_power_on;
    integer reads;
    reads = $urandom_range(16, 10);
    note("power-on, hresetn released before rst_n, STATUS read in every cycle from the first after hresetn rises");
    note($sformatf("expect 0x3 in %0d reads with rst_n held low, then CORE_RESET clear, TRANSFER_BUSY and 0", reads));
    repeat (7) @(posedge hclk);
    @(negedge hclk);
    status_from_release(reads, 1);
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after power-on");
  endtask

  task automatic run_status_core_first;
    integer high_cycles;
    integer low_cycles;
    integer reads;

    // power-on with rst_n released first
    note("power-on, rst_n released before hresetn");
    repeat (4) @(posedge hclk);
    @(posedge clk);
    rst_n_level = 1'b1;
    high_cycles = $urandom_range(8, 3);
    while (core_high_hedges < high_cycles) begin
      @(negedge hclk);
    end
    note($sformatf("rst_n high for %0d hclk cycles, so expect CORE_RESET clear from the first STATUS read after hresetn rises",
                   core_high_hedges));
    status_from_release(0, 2);
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after power-on");

    // core reset asserted during a fabric reset
    reads = $urandom_range(16, 10);
    low_cycles = $urandom_range(8, 4);
    note($sformatf("fabric reset, with rst_n falling during it and low for %0d hclk cycles before hresetn rises", low_cycles));
    @(negedge hclk);
    hresetn_level = 1'b0;
    repeat (2) @(negedge hclk);
    @(posedge clk);
    rst_n_level = 1'b0;
    while (core_low_hedges < low_cycles) begin
      @(negedge hclk);
    end
    note($sformatf("expect 0x3 in %0d reads from the first cycle after hresetn rises", reads));
    status_from_release(reads, 1);
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after the core reset");
  endtask

  task automatic run_status_fabric_reset;
    integer reads;
    startup();
    reads = $urandom_range(16, 10);

    // core reset held through a fabric reset
    @(posedge clk);
    rst_n_level = 1'b0;
    @(negedge clk);
    note("rst_n low, held through a fabric reset 20 hclk cycles later");
    repeat (20) @(negedge hclk);
    hresetn_level = 1'b0;
    repeat (2) @(negedge hclk);
    note($sformatf("hresetn released, expect 0x3 in %0d STATUS reads from its first cycle", reads));
    status_from_release(reads, 1);
    wait_first_set(SET_RESET);
    expect_status(3'b000, "after the core reset");
  endtask

  // status copy through a core reset, driven from both sides
  localparam integer COPY_CLEAR_LIMIT = 24;
  integer copy_phase = 0;
  integer copy_count = 0;
  integer copy_misses = 0;
  integer copy_changed = 0;
  string copy_miss = "";
  string copy_first_miss = "";
  string copy_missed_resets = "";

  task automatic copy_core_side(input integer beat_cycles, input integer low_cycles);
    wait_cycles(beat_cycles);

    // stop the beats, then assert rst_n with the count frozen
    flush_samples();
    @(posedge clk);
    copy_count = discarded_beats;
    copy_phase = 1;
    rst_n_level = 1'b0;
    wait_cycles(low_cycles);
    @(posedge clk);
    rst_n_level = 1'b1;
    copy_phase = 2;
  endtask

  // record the first broken rule of this reset
  task automatic copy_rule(input integer round, input string message);
    if (copy_miss == "") begin
      copy_miss = message;
      note($sformatf("reset %0d: %s", round, message));
    end
  endtask

  // Read SOF_ERRORS in every hclk cycle from the beats to the clear after the
  // reset, and FRAMES_IN, FRAMES_OUT and SET_FRAME once during the reset.
  task automatic copy_fabric_side(input integer round, input integer side_offset);
    integer id;
    integer checked;
    integer slot;
    integer state;
    integer start_hcycle;
    integer fall_hcycle;
    integer rise_hcycle;
    integer clear_hcycle;
    integer side_pushed;
    integer side_checked;
    integer tail;
    integer last;
    integer held_first;
    integer held_last;
    integer count;
    reg [11:0] addr;
    reg [31:0] value;
    reg [31:0] expected;
    checked = transfer_put;
    state = 0;
    start_hcycle = hcycle;
    fall_hcycle = 0;
    rise_hcycle = 0;
    clear_hcycle = 0;
    side_pushed = 0;
    side_checked = 0;
    tail = 0;
    last = 0;
    held_first = -1;
    held_last = -1;
    copy_miss = "";
    while (tail < 4 || checked < transfer_put) begin
      @(negedge hclk);

      // rst_n as the last hclk edge saw it
      if (state == 0 && core_low_hedges > 0) begin
        state = 1;
        fall_hcycle = hcycle;
      end
      if (state == 1 && core_high_hedges > 0) begin
        state = 2;
        rise_hcycle = hcycle;
      end

      // one read each cycle, the other copies once in the reset
      if (state == 1 && hcycle - fall_hcycle >= side_offset && side_pushed < 3) begin
        addr = (side_pushed == 0) ? ADDR_FRAMES_IN : (side_pushed == 1) ? ADDR_FRAMES_OUT : ADDR_SET_FRAME;
        side_pushed = side_pushed + 1;
      end else begin
        addr = ADDR_SOF_ERRORS;
      end
      if (tail < 4) begin
        push_access(1'b0, addr, 3'd2, 32'd0, id);
      end
      if (state == 3) begin
        tail = tail + 1;
      end

      // check the reads completed at the last edge
      while (checked < transfer_put && transfer_done[slot_of(checked)]) begin
        slot = slot_of(checked);
        value = transfer_rdata[slot];
        count = (copy_phase >= 1) ? copy_count : discarded_beats;
        if (transfer_error[slot]) begin
          fail($sformatf("read of 0x%03h got ERROR", transfer_addr[slot]));
        end
        if (transfer_addr[slot] != ADDR_SOF_ERRORS) begin
          expected = (transfer_addr[slot] == ADDR_SET_FRAME) ? 32'h0001_0000 : 32'd0;
          if (state != 1) begin
            fail("bench sequence: a read of FRAMES_IN, FRAMES_OUT or SET_FRAME completed outside the core reset");
          end
          if (value != expected) begin
            copy_rule(round, $sformatf("0x%03h reads 0x%08h in core reset, expected 0x%08h from before it",
                                       transfer_addr[slot], value, expected));
          end
          side_checked = side_checked + 1;
        end else if (value[31:16] != 16'd0) begin
          copy_rule(round, $sformatf("SOF_ERRORS reads 0x%08h, but no frame was abandoned", value));
        end else if (state == 3) begin
          if (value != 0) begin
            copy_rule(round, $sformatf("SOF_ERRORS reads %0d after it had cleared", value));
          end
        end else if (value == 0 && state == 2) begin
          state = 3;
          clear_hcycle = hcycle;
          if (clear_hcycle - rise_hcycle > COPY_CLEAR_LIMIT) begin
            copy_rule(round, $sformatf("SOF_ERRORS cleared %0d hclk cycles after rst_n rose, more than %0d",
                                       clear_hcycle - rise_hcycle, COPY_CLEAR_LIMIT));
          end
        end else begin
          if (state >= 1 && value == 0) begin
            copy_rule(round, $sformatf("SOF_ERRORS reads 0 in core reset, %0d hclk cycles after rst_n fell, after %0d (%0d beats discarded before the reset)",
                                       hcycle - fall_hcycle, last, copy_count));
          end else if (value < last) begin
            copy_rule(round, $sformatf("SOF_ERRORS went back from %0d to %0d", last, value));
          end else if (value > count) begin
            copy_rule(round, $sformatf("SOF_ERRORS reads %0d, but only %0d beats were discarded", value, count));
          end
          if (state >= 1) begin
            if (held_first < 0) begin
              held_first = value;
            end
            held_last = value;
          end
          last = value;
        end
        checked = checked + 1;
      end

      // the copy must clear soon after the reset
      if (state == 2 && hcycle - rise_hcycle > COPY_CLEAR_LIMIT) begin
        copy_rule(round, $sformatf("SOF_ERRORS still %0d, %0d hclk cycles after rst_n rose", last, COPY_CLEAR_LIMIT));
      end
      if (state == 2 && hcycle - rise_hcycle > 200) begin
        fail($sformatf("SOF_ERRORS did not clear within 200 hclk cycles after the core reset (reads %0d)", last));
      end
      if (state == 0 && hcycle - start_hcycle > 2000) begin
        fail("bench sequence: rst_n did not fall");
      end
    end
    if (side_checked != 3) begin
      fail($sformatf("bench sequence: %0d reads of the other copies in the core reset, expected 3", side_checked));
    end
    if (held_first != held_last) begin
      copy_changed = copy_changed + 1;
    end
    note($sformatf("reset %0d: %0d beats discarded, SOF_ERRORS %0d to %0d from the fall of rst_n, 0 after %0d hclk cycles",
                   round, copy_count, held_first, held_last, clear_hcycle - rise_hcycle));
  endtask

  // Offer beats without smp_sof in every cycle, so that SOF_ERRORS changes in
  // every cycle and a status snapshot is nearly always in flight, and assert
  // rst_n after a random number of beats. The copy must hold a value from
  // before the reset until the first snapshot after it.
  task automatic run_counter_copy_reset;
    integer resets;
    integer round;
    integer beat_cycles;
    integer side_offset;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 16;
    end
    startup();
    note($sformatf("%0d core resets while the discarded-beat count changes in every cycle", resets));
    for (round = 0; round < resets; round = round + 1) begin
      beat_cycles = $urandom_range(600, 300);
      side_offset = $urandom_range(48, 8);
      copy_phase = 0;
      push_segment(vector_of(round), 0, FRAME_BEATS, 1'b0);
      fork
        copy_core_side(beat_cycles, 200);
        copy_fabric_side(round, side_offset);
      join
      if (copy_count == 0) begin
        fail($sformatf("bench sequence: no beat was discarded before reset %0d", round));
      end
      if (copy_miss != "") begin
        if (copy_misses == 0) begin
          copy_first_miss = $sformatf("reset %0d: %s", round, copy_miss);
        end
        copy_misses = copy_misses + 1;
        copy_missed_resets = $sformatf("%s %0d", copy_missed_resets, round);
      end
      wait_first_set(SET_RESET);
    end
    note($sformatf("%0d of %0d resets saw the copy renewed with a value from before the reset", copy_changed, resets));
    if (copy_misses > 0) begin
      fail($sformatf("status copy broken in %0d of %0d core resets (resets%s), first %s", copy_misses, resets,
                     copy_missed_resets, copy_first_miss));
    end
    check_counters();
  endtask
