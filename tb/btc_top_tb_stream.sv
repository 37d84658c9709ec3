// Sample driver, bit port checker and core-side rules

  localparam integer SEGMENT_SLOTS = 64;
  localparam integer READY_ALWAYS = 0;
  localparam integer READY_RANDOM = 1;
  localparam integer READY_HOLD = 2;
  localparam integer READY_BURSTS = 3;
  localparam integer READY_WORDS = 4;
  localparam integer COUNT_LIMIT = 65535;

  // The slicer frees a slot once it has read the frame, while the last words
  // still wait in the assembler and the bit port. Until fewer words than this
  // are left, the frame certainly holds its slot.
  localparam integer SLOT_FREE_WORDS = 24;

  // sample segments: beats first to first + count - 1 of one vector frame
  integer segment_vector [0:SEGMENT_SLOTS-1];
  integer segment_first [0:SEGMENT_SLOTS-1];
  integer segment_count [0:SEGMENT_SLOTS-1];
  reg segment_sof [0:SEGMENT_SLOTS-1];
  integer segment_put = 0;
  integer segment_take = 0;
  integer segment_beat = 0;
  integer gap_percent = 0;
  integer flush_request = 0;
  integer flush_done = 0;
  reg offered = 1'b0;
  integer offer_vector = 0;
  integer offer_beat = 0;

  // frame model of the sample port
  reg receiving = 1'b0;
  integer receive_vector = 0;
  integer receive_count = 0;
  reg receive_consistent = 1'b1;
  integer frames_in = 0;
  integer frames_out = 0;
  integer discarded_beats = 0;
  integer abandoned_frames = 0;
  integer epoch = 0;
  integer expected_vector [0:FRAME_SLOTS-1];
  integer first_beat_cycle = 0;
  integer refused_cycles = 0;
  integer completed_cycle = -10;
  integer full_sof_offers = 0;
  integer last_beat_cycle [0:FRAME_SLOTS-1];

  // bit port state
  integer out_word = 0;
  reg match_reset = 1'b1;
  reg match_alt = 1'b1;
  reg match_low = 1'b1;
  reg [2:0] allowed_sets = 3'b001;
  reg [2:0] frame_match [0:FRAME_SLOTS-1];
  integer last_word_cycle [0:FRAME_SLOTS-1];
  integer ready_mode = READY_ALWAYS;
  integer ready_percent = 100;
  integer burst_left = 0;
  reg burst_level = 1'b1;
  integer take_cycle = 0;
  integer word_pause = 0;
  integer first_offer_cycle [0:FRAME_SLOTS-1];
  reg first_offer_seen = 1'b0;

  // rule state
  reg core_armed = 1'b0;
  integer rst_low_edges = 0;
  integer rst_high_edges = 0;
  reg ready_seen = 1'b0;
  integer idle_free_run = 0;
  integer held_max = 0;
  reg previous_rst_n = 1'b0;
  reg previous_valid = 1'b0;
  reg previous_ready = 1'b0;
  reg [31:0] previous_data = 32'd0;
  reg previous_sof = 1'b0;
  reg previous_last = 1'b0;

  // state of time 0, for the next test of a run
  task automatic stream_power_on;
    integer slot;
    for (slot = 0; slot < SEGMENT_SLOTS; slot = slot + 1) begin
      segment_vector[slot] = 0;
      segment_first[slot] = 0;
      segment_count[slot] = 0;
      segment_sof[slot] = 1'b0;
    end
    for (slot = 0; slot < FRAME_SLOTS; slot = slot + 1) begin
      expected_vector[slot] = 0;
      last_beat_cycle[slot] = 0;
      frame_match[slot] = 3'b000;
      last_word_cycle[slot] = 0;
      first_offer_cycle[slot] = 0;
    end
    segment_put = 0;
    segment_take = 0;
    segment_beat = 0;
    gap_percent = 0;
    flush_request = 0;
    flush_done = 0;
    offered = 1'b0;
    offer_vector = 0;
    offer_beat = 0;

    // frame model
    receiving = 1'b0;
    receive_vector = 0;
    receive_count = 0;
    receive_consistent = 1'b1;
    frames_in = 0;
    frames_out = 0;
    discarded_beats = 0;
    abandoned_frames = 0;
    epoch = 0;
    first_beat_cycle = 0;
    refused_cycles = 0;
    completed_cycle = -10;
    full_sof_offers = 0;

    // bit port
    out_word = 0;
    match_reset = 1'b1;
    match_alt = 1'b1;
    match_low = 1'b1;
    allowed_sets = 3'b001;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    burst_left = 0;
    burst_level = 1'b1;
    take_cycle = 0;
    word_pause = 0;
    first_offer_seen = 1'b0;

    // rules
    core_armed = 1'b0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    ready_seen = 1'b0;
    idle_free_run = 0;
    held_max = 0;
    previous_rst_n = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = 32'd0;
    previous_sof = 1'b0;
    previous_last = 1'b0;

    // port drivers
    smp_valid = 1'b0;
    smp_data = 32'd0;
    smp_sof = 1'b0;
    bit_ready = 1'b0;
  endtask

  function automatic integer saturate(input integer value);
    saturate = (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
  endfunction

  // rules on the port values before each edge
  task automatic core_rules;
    integer held;
    if (!rst_n) begin
      if (rst_low_edges >= 6 && (smp_ready || bit_valid)) begin
        fail($sformatf("smp_ready %0d bit_valid %0d during core reset", smp_ready, bit_valid));
      end
    end else begin
      if ($isunknown({smp_ready, bit_valid}) || (bit_valid && $isunknown({bit_data, bit_sof, bit_last}))) begin
        fail("unknown value on the sample or bit port after reset");
      end
      if (rst_high_edges < 4 && (smp_ready || bit_valid)) begin
        fail("smp_ready or bit_valid high in the first cycles after the core reset");
      end
      if (smp_ready) begin
        ready_seen = 1'b1;
      end

      // bit port
      if (bit_valid && frames_out >= frames_in) begin
        fail($sformatf("bit_valid high with no complete frame outstanding (%0d in, %0d out)", frames_in, frames_out));
      end
      if (previous_rst_n && previous_valid && !previous_ready) begin
        if (!bit_valid || bit_data != previous_data || bit_sof != previous_sof || bit_last != previous_last) begin
          fail($sformatf("bit port word 0x%08h changed before it was taken (now valid %0d data 0x%08h)",
                         previous_data, bit_valid, bit_data));
        end
      end

      // sample port
      if (receiving && !smp_ready) begin
        fail($sformatf("smp_ready low while frame %0d is being received (beat %0d)", frames_in, receive_count));
      end
      held = frames_in - frames_out + (receiving ? 1 : 0);
      if (held > held_max) begin
        held_max = held;
      end
      // a frame being sent may free its slot just before its last word
      if (held > STORE_SLOTS + 1) begin
        fail($sformatf("%0d frames held, more than the frame store keeps", held));
      end
      if (ready_seen && !receiving && frames_in - frames_out < STORE_SLOTS) begin
        idle_free_run = idle_free_run + 1;
      end else begin
        idle_free_run = 0;
      end
      if (idle_free_run > 32 && !smp_ready) begin
        fail($sformatf("smp_ready low while no frame is being received and a slot is free (%0d frames held)",
                       frames_in - frames_out));
      end
      if (smp_valid && !smp_ready) begin
        refused_cycles = refused_cycles + 1;
      end

      // no slot is free while six frames certainly hold theirs
      if (!receiving && slots_surely_held() >= STORE_SLOTS) begin
        if (smp_ready) begin
          fail($sformatf("smp_ready high with no frame being received and all %0d slots held (%0d in, %0d out, word %0d of the oldest sent)",
                         STORE_SLOTS, frames_in, frames_out, out_word));
        end
        if (smp_valid && smp_sof && cycle == completed_cycle + 1) begin
          full_sof_offers = full_sof_offers + 1;
        end
      end
    end
  endtask

  function automatic integer slots_surely_held;
    integer held;
    held = frames_in - frames_out;
    if (held > 0 && out_word >= FRAME_WORDS - SLOT_FREE_WORDS) begin
      held = held - 1;
    end
    slots_surely_held = held + (receiving ? 1 : 0);
  endfunction

  // a core reset drops every frame in flight
  task automatic model_reset;
    if (rst_low_edges == 0) begin
      epoch = epoch + 1;
    end
    receiving = 1'b0;
    frames_in = 0;
    frames_out = 0;
    discarded_beats = 0;
    abandoned_frames = 0;
    out_word = 0;
    first_offer_seen = 1'b0;
    match_reset = 1'b1;
    match_alt = 1'b1;
    match_low = 1'b1;
    ready_seen = 1'b0;
    idle_free_run = 0;
  endtask

  // one beat taken by the sample port
  task automatic take_beat(input integer vector, input integer beat, input sof);
    if (sof) begin
      if (receiving) begin
        abandoned_frames = saturate(abandoned_frames + 1);
      end
      receiving = 1'b1;
      receive_vector = vector;
      receive_count = 0;
      receive_consistent = (beat == 0);
      if (frames_in == 0) begin
        first_beat_cycle = cycle;
      end
    end else if (!receiving) begin
      discarded_beats = saturate(discarded_beats + 1);
      return;
    end else if (vector != receive_vector || beat != receive_count) begin
      receive_consistent = 1'b0;
    end
    receive_count = receive_count + 1;
    if (receive_count == FRAME_BEATS) begin
      if (!receive_consistent) begin
        fail("bench sequence: a frame was assembled from beats of different vector frames");
      end
      expected_vector[frames_in % FRAME_SLOTS] = receive_vector;
      last_beat_cycle[frames_in % FRAME_SLOTS] = cycle;
      completed_cycle = cycle;
      frames_in = frames_in + 1;
      receiving = 1'b0;
    end
  endtask

  // sample driver
  task automatic sample_edge;
    integer slot;
    if (smp_valid && smp_ready) begin
      if (rst_n) begin
        take_beat(offer_vector, offer_beat, smp_sof);
      end
      segment_beat = segment_beat + 1;
      if (segment_beat >= segment_count[segment_take % SEGMENT_SLOTS]) begin
        segment_take = segment_take + 1;
        segment_beat = 0;
      end
      offered = 1'b0;
    end
    if (flush_done != flush_request) begin
      segment_take = segment_put;
      segment_beat = 0;
      offered = 1'b0;
      flush_done = flush_request;
    end
    if (!offered) begin
      if (segment_take < segment_put && $urandom_range(99, 0) >= gap_percent) begin
        slot = segment_take % SEGMENT_SLOTS;
        offer_vector = segment_vector[slot];
        offer_beat = segment_first[slot] + segment_beat;
        smp_valid <= 1'b1;
        smp_data <= sample_memory[offer_vector * FRAME_BEATS + offer_beat];
        smp_sof <= segment_sof[slot] && segment_beat == 0;
        offered = 1'b1;
      end else begin
        // junk data and smp_sof must be ignored without smp_valid
        smp_valid <= 1'b0;
        smp_data <= $urandom();
        smp_sof <= $urandom_range(1, 0);
      end
    end
  endtask

  // bit port checker
  task automatic output_edge;
    integer vector;
    integer index;
    integer frame;
    if (rst_n && bit_valid && out_word == 0 && !first_offer_seen && frames_out < frames_in) begin
      first_offer_cycle[frames_out % FRAME_SLOTS] = cycle;
      first_offer_seen = 1'b1;
    end
    if (rst_n && bit_valid && bit_ready) begin
      if (frames_out >= frames_in) begin
        fail("word taken with no complete frame outstanding");
      end
      frame = frames_out;
      vector = expected_vector[frame % FRAME_SLOTS];
      index = vector * FRAME_WORDS + out_word;
      if (bit_sof != (out_word == 0) || bit_last != (out_word == FRAME_WORDS - 1)) begin
        fail($sformatf("frame %0d word %0d has bit_sof %0d bit_last %0d", frame, out_word, bit_sof, bit_last));
      end
      if (bit_data != word_memory[index]) begin
        match_reset = 1'b0;
      end
      if (bit_data != word_alt_memory[index]) begin
        match_alt = 1'b0;
      end
      if (bit_data != word_low_memory[index]) begin
        match_low = 1'b0;
      end
      if (!(match_reset && allowed_sets[0]) && !(match_alt && allowed_sets[1]) && !(match_low && allowed_sets[2])) begin
        fail($sformatf("frame %0d (vector %0d) word %0d is 0x%08h; reset tables give 0x%08h, alternate tables 0x%08h, low-beta tables 0x%08h, allowed %b, whole-frame matches %b%b%b",
                       frame, vector, out_word, bit_data, word_memory[index], word_alt_memory[index], word_low_memory[index],
                       allowed_sets, match_low, match_alt, match_reset));
      end
      out_word = out_word + 1;
      take_cycle = cycle;
      word_pause = (out_word + frames_out) % 4;
      if (out_word == FRAME_WORDS) begin
        frame_match[frame % FRAME_SLOTS] = {match_low, match_alt, match_reset};
        last_word_cycle[frame % FRAME_SLOTS] = cycle;
        frames_out = frames_out + 1;
        out_word = 0;
        first_offer_seen = 1'b0;
        match_reset = 1'b1;
        match_alt = 1'b1;
        match_low = 1'b1;
        note($sformatf("frame %0d (vector %0d) sent, %s", frame, vector,
                       set_names(frame_match[frame % FRAME_SLOTS] & {allowed_sets[2], 2'b11})));
      end
    end
  endtask

  // names of the sets that a whole frame matched
  function automatic string set_names(input [2:0] matched);
    case (matched)
      3'b001: set_names = "reset set";
      3'b010: set_names = "alternate set";
      3'b100: set_names = "low-beta set";
      3'b011: set_names = "same words with both sets";
      3'b101: set_names = "same words with the reset and the low-beta set";
      3'b110: set_names = "same words with the alternate and the low-beta set";
      3'b111: set_names = "same words with all three sets";
      default: set_names = "no set";
    endcase
  endfunction

  // bit_ready patterns
  task automatic drive_ready;
    if (ready_mode == READY_ALWAYS) begin
      bit_ready <= 1'b1;
    end else if (ready_mode == READY_HOLD) begin
      bit_ready <= 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      bit_ready <= ($urandom_range(99, 0) < ready_percent);
    end else if (ready_mode == READY_WORDS) begin
      // pause 0 to 3 cycles after each word, so each word index meets every pause over four frames
      bit_ready <= (cycle - take_cycle >= word_pause);
    end else begin
      if (burst_left <= 0) begin
        burst_level = !burst_level;
        burst_left = burst_level ? $urandom_range(120, 1) : $urandom_range(300, 1);
      end
      burst_left = burst_left - 1;
      bit_ready <= burst_level;
    end
  endtask

  always @(posedge clk) begin : core_side
    cycle = cycle + 1;
    if (core_armed) begin
      core_rules();
    end
    if (!rst_n) begin
      model_reset();
    end
    sample_edge();
    output_edge();
    drive_ready();

    // reset tracking and previous values
    if (rst_n) begin
      rst_high_edges = rst_high_edges + 1;
      rst_low_edges = 0;
    end else begin
      rst_low_edges = rst_low_edges + 1;
      rst_high_edges = 0;
      if (rst_low_edges >= 6) begin
        core_armed = 1'b1;
      end
    end
    previous_rst_n = rst_n;
    previous_valid = bit_valid;
    previous_ready = bit_ready;
    previous_data = bit_data;
    previous_sof = bit_sof;
    previous_last = bit_last;
  end

  // the alternate tables change at least one word of the frame
  function automatic sets_differ(input integer vector);
    integer word;
    sets_differ = 1'b0;
    for (word = 0; word < FRAME_WORDS; word = word + 1) begin
      if (word_memory[vector * FRAME_WORDS + word] != word_alt_memory[vector * FRAME_WORDS + word]) begin
        sets_differ = 1'b1;
      end
    end
  endfunction
