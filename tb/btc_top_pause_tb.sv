// Engine load pause testbench
`timescale 1ns/1ps

module btc_top_pause_tb;

  localparam integer ENGINES = 4;
  localparam integer LEVELS = 2;
  localparam integer BLOCK_BEATS = 128;
  localparam integer SWEEP_CLASSES = 4;
  localparam integer SWEEP_LONGEST = 4;

  btc_top_tb bench ();

  // pause settings
  string pause_mode;
  integer pause_percent;
  integer pause_seed;
  integer port_checks;
  reg [31:0] random_state;

  // engine boundary
  // The link sees ld_ready through the force on the top's ld_ready net, and
  // the engine sees ld_valid through the force on its own port, so in a
  // paused cycle the link keeps its beat and the engine takes none.
  reg [ENGINES-1:0] pause = {ENGINES{1'b0}};
  wire [ENGINES-1:0] engine_ready = {bench.dut.u_engine3.ld_ready, bench.dut.u_engine2.ld_ready,
                                     bench.dut.u_engine1.ld_ready, bench.dut.u_engine0.ld_ready};
  wire [ENGINES-1:0] link_valid = bench.dut.ld_valid;
  wire [ENGINES-1:0] link_ready = bench.dut.ld_ready;
  wire [ENGINES-1:0] engine_reset_n = {bench.dut.u_engine3.rst_n, bench.dut.u_engine2.rst_n,
                                       bench.dut.u_engine1.rst_n, bench.dut.u_engine0.rst_n};
  wire [6:0] engine_addr [0:ENGINES-1];
  wire [127:0] engine_data [0:ENGINES-1];
  wire [ENGINES-1:0] engine_level = {bench.dut.u_engine3.ld_level, bench.dut.u_engine2.ld_level,
                                     bench.dut.u_engine1.ld_level, bench.dut.u_engine0.ld_level};
  wire [ENGINES-1:0] engine_bank = {bench.dut.u_engine3.ld_bank, bench.dut.u_engine2.ld_bank,
                                    bench.dut.u_engine1.ld_bank, bench.dut.u_engine0.ld_bank};

  assign engine_addr[0] = bench.dut.u_engine0.ld_addr;
  assign engine_addr[1] = bench.dut.u_engine1.ld_addr;
  assign engine_addr[2] = bench.dut.u_engine2.ld_addr;
  assign engine_addr[3] = bench.dut.u_engine3.ld_addr;
  assign engine_data[0] = bench.dut.u_engine0.ld_data;
  assign engine_data[1] = bench.dut.u_engine1.ld_data;
  assign engine_data[2] = bench.dut.u_engine2.ld_data;
  assign engine_data[3] = bench.dut.u_engine3.ld_data;

  initial begin
    force bench.dut.ld_ready = engine_ready & ~pause;
    force bench.dut.u_engine0.ld_valid = bench.dut.ld_valid[0] & !pause[0];
    force bench.dut.u_engine1.ld_valid = bench.dut.ld_valid[1] & !pause[1];
    force bench.dut.u_engine2.ld_valid = bench.dut.ld_valid[2] & !pause[2];
    force bench.dut.u_engine3.ld_valid = bench.dut.ld_valid[3] & !pause[3];
  end

  // pause state
  integer pause_left [0:ENGINES-1];
  integer swept_beat [0:ENGINES-1];

  // load state at the boundary
  integer next_addr [0:ENGINES-1];
  reg block_level [0:ENGINES-1];
  reg block_bank [0:ENGINES-1];
  integer blocks_loaded [0:ENGINES-1];
  integer beats_moved [0:ENGINES-1];
  reg held [0:ENGINES-1];
  reg [6:0] held_addr [0:ENGINES-1];
  reg [127:0] held_data [0:ENGINES-1];
  reg held_level [0:ENGINES-1];
  reg held_bank [0:ENGINES-1];

  // pause counts
  integer paused_offers [0:LEVELS*BLOCK_BEATS-1];
  integer gap_pauses [0:ENGINES-1];
  integer idle_pauses [0:ENGINES-1];
  integer offer_pauses [0:ENGINES-1];
  integer own_stalls [0:ENGINES-1];
  integer own_stalls_in_block [0:ENGINES-1];
  integer own_stall_first_addr [0:ENGINES-1];

  // xorshift, kept apart from $urandom so that the runs draw their traffic as in the sign-off bench
  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    next_random = value;
  endfunction

  function automatic integer draw(input integer range);
    random_state = next_random(random_state);
    draw = random_state % range;
  endfunction

  initial begin : settings
    integer index;
    if (!$value$plusargs("pause=%s", pause_mode)) begin
      pause_mode = "none";
    end
    if (!$value$plusargs("pause_percent=%d", pause_percent)) begin
      pause_percent = 15;
    end
    if (!$value$plusargs("pause_seed=%d", pause_seed)) begin
      pause_seed = 1;
    end

    // +port_checks=0 leaves the words on the bit port as the only check, for the planted faults
    if (!$value$plusargs("port_checks=%d", port_checks)) begin
      port_checks = 1;
    end
    if (pause_mode != "none" && pause_mode != "sweep" && pause_mode != "random") begin
      bench.fail($sformatf("unknown pause mode %s, expected none, sweep or random", pause_mode));
    end
    random_state = 32'h9E3779B9 ^ pause_seed;
    for (index = 0; index < ENGINES; index = index + 1) begin
      pause_left[index] = 0;
      swept_beat[index] = -1;
      next_addr[index] = 0;
      block_level[index] = 1'b0;
      block_bank[index] = 1'b0;
      blocks_loaded[index] = 0;
      beats_moved[index] = 0;
      held[index] = 1'b0;
      gap_pauses[index] = 0;
      idle_pauses[index] = 0;
      offer_pauses[index] = 0;
      own_stalls[index] = 0;
      own_stalls_in_block[index] = 0;
      own_stall_first_addr[index] = -1;
    end
    for (index = 0; index < LEVELS * BLOCK_BEATS; index = index + 1) begin
      paused_offers[index] = 0;
    end
    $display("[0.0 ns] load pauses: mode %s, %0d%%, seed %0d, port checks %s", pause_mode, pause_percent, pause_seed,
             port_checks ? "on" : "off");
  end

  // Choose the pauses for the next rising edge
  // The link and the testbench change their outputs only at rising edges,
  // so the beat seen here is the one offered at the next edge.
  always @(negedge bench.clk) begin : choose
    integer engine;
    integer beat;
    integer kind;
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      if (pause_left[engine] == 0) begin
        if (pause_mode == "sweep") begin
          // pause each beat of one class in four, a class per block, for 1 to 4 cycles from its first offer
          beat = blocks_loaded[engine] * BLOCK_BEATS + engine_addr[engine];
          if (link_valid[engine] && swept_beat[engine] != beat
              && engine_addr[engine] % SWEEP_CLASSES == (blocks_loaded[engine] + engine / LEVELS) % SWEEP_CLASSES) begin
            swept_beat[engine] = beat;
            pause_left[engine] = 1 + (engine_addr[engine] / SWEEP_CLASSES + blocks_loaded[engine]) % SWEEP_LONGEST;
          end
        end else if (pause_mode == "random") begin
          // draw mostly short pauses, with a few long enough to fill the link
          if (draw(100) < pause_percent) begin
            kind = draw(100);
            if (kind < 70) begin
              pause_left[engine] = 1 + draw(3);
            end else if (kind < 95) begin
              pause_left[engine] = 4 + draw(13);
            end else begin
              pause_left[engine] = 17 + draw(48);
            end
          end
        end
      end
      pause[engine] = pause_left[engine] > 0;
      if (pause_left[engine] > 0) begin
        pause_left[engine] = pause_left[engine] - 1;
      end
    end
  end

  // Check the load port at each rising edge
  always @(posedge bench.clk) begin : boundary
    integer engine;
    integer level;
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      level = engine % LEVELS;
      if (!engine_reset_n[engine]) begin
        next_addr[engine] = 0;
        held[engine] = 1'b0;
      end else begin
        // hold rule
        if (port_checks && held[engine] && (!link_valid[engine] || engine_addr[engine] != held_addr[engine] || engine_data[engine] != held_data[engine]
                             || engine_level[engine] != held_level[engine] || engine_bank[engine] != held_bank[engine])) begin
          bench.fail($sformatf("engine %0d: beat %0d changed while ld_ready was low (now ld_valid %0d ld_addr %0d, data %s, level %0d, bank %0d)",
                               engine, held_addr[engine], link_valid[engine], engine_addr[engine],
                               engine_data[engine] == held_data[engine] ? "same" : "changed", engine_level[engine], engine_bank[engine]));
        end
        if (port_checks && $isunknown({link_valid[engine], link_ready[engine]})) begin
          bench.fail($sformatf("engine %0d: ld_valid or ld_ready unknown after reset", engine));
        end

        // beat order, level and bank within a block
        if (link_valid[engine] && link_ready[engine]) begin
          if (port_checks && engine_addr[engine] != next_addr[engine]) begin
            bench.fail($sformatf("engine %0d: beat %0d moved where beat %0d of block %0d was due", engine, engine_addr[engine],
                                 next_addr[engine], blocks_loaded[engine]));
          end
          if (engine_addr[engine] == 0) begin
            block_level[engine] = engine_level[engine];
            block_bank[engine] = engine_bank[engine];
            if (port_checks && engine_level[engine] != level) begin
              bench.fail($sformatf("engine %0d: block with ld_level %0d", engine, engine_level[engine]));
            end
          end else if (port_checks && (engine_level[engine] != block_level[engine] || engine_bank[engine] != block_bank[engine])) begin
            bench.fail($sformatf("engine %0d: ld_level or ld_bank changed at beat %0d", engine, engine_addr[engine]));
          end
          beats_moved[engine] = beats_moved[engine] + 1;
          next_addr[engine] = (engine_addr[engine] + 1) % BLOCK_BEATS;
          if (engine_addr[engine] == BLOCK_BEATS - 1) begin
            blocks_loaded[engine] = blocks_loaded[engine] + 1;
          end
        end

        // record a beat left waiting, and count the pause or stall that held it
        held[engine] = link_valid[engine] && !link_ready[engine];
        held_addr[engine] = engine_addr[engine];
        held_data[engine] = engine_data[engine];
        held_level[engine] = engine_level[engine];
        held_bank[engine] = engine_bank[engine];
        if (pause[engine]) begin
          if (link_valid[engine]) begin
            offer_pauses[engine] = offer_pauses[engine] + 1;
            paused_offers[level * BLOCK_BEATS + engine_addr[engine]] = paused_offers[level * BLOCK_BEATS + engine_addr[engine]] + 1;
          end else if (next_addr[engine] != 0) begin
            gap_pauses[engine] = gap_pauses[engine] + 1;
          end else begin
            idle_pauses[engine] = idle_pauses[engine] + 1;
          end
        end else if (link_valid[engine] && !link_ready[engine]) begin
          own_stalls[engine] = own_stalls[engine] + 1;
          if (next_addr[engine] != 0) begin
            own_stalls_in_block[engine] = own_stalls_in_block[engine] + 1;
          end
          if (own_stall_first_addr[engine] < 0) begin
            own_stall_first_addr[engine] = engine_addr[engine];
          end
        end
      end
    end
  end

  // Report the pauses and check that the mode reached every case it must
  // Only FIGURE lines may follow BENCH PASS, so the counts are printed as figures.
  final begin : summary
    integer engine;
    integer level;
    integer beat;
    integer covered [0:LEVELS-1];
    integer missed [0:LEVELS-1];
    integer blocks;
    integer offers;
    integer gaps;
    integer idles;
    integer own_total;
    integer own_in_block;
    blocks = 0;
    offers = 0;
    gaps = 0;
    idles = 0;
    own_total = 0;
    own_in_block = 0;
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      blocks = blocks + blocks_loaded[engine];
      offers = offers + offer_pauses[engine];
      gaps = gaps + gap_pauses[engine];
      idles = idles + idle_pauses[engine];
      own_total = own_total + own_stalls[engine];
      own_in_block = own_in_block + own_stalls_in_block[engine];
    end
    for (level = 0; level < LEVELS; level = level + 1) begin
      covered[level] = 0;
      missed[level] = -1;
      for (beat = 0; beat < BLOCK_BEATS; beat = beat + 1) begin
        if (paused_offers[level * BLOCK_BEATS + beat] > 0) begin
          covered[level] = covered[level] + 1;
        end else if (missed[level] < 0) begin
          missed[level] = beat;
        end
      end
    end
    $display("FIGURE blocks_loaded %0d", blocks);
    $display("FIGURE paused_cycles_with_beat_offered %0d", offers);
    $display("FIGURE paused_cycles_in_block_gaps %0d", gaps);
    $display("FIGURE paused_cycles_between_blocks %0d", idles);
    $display("FIGURE paused_beat_positions_level1 %0d", covered[0]);
    $display("FIGURE paused_beat_positions_level2 %0d", covered[1]);
    for (level = 0; level < LEVELS; level = level + 1) begin
      if (pause_mode != "none" && missed[level] >= 0) begin
        $display("FIGURE first_unpaused_beat_level%0d %0d", level + 1, missed[level]);
      end
    end
    $display("FIGURE own_ready_stalls %0d", own_total);
    $display("FIGURE own_ready_stalls_within_block %0d", own_in_block);
    if (!bench.failed) begin
      if (pause_mode == "sweep" && (covered[0] < BLOCK_BEATS || covered[1] < BLOCK_BEATS)) begin
        $display("BENCH FAIL load pause sweep reached %0d level-1 and %0d level-2 beat positions of %0d",
                 covered[0], covered[1], BLOCK_BEATS);
      end
      if (pause_mode == "random") begin
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin
          if (offer_pauses[engine] == 0) begin
            $display("BENCH FAIL load pauses: engine %0d was never paused with a beat offered (%0d blocks)",
                     engine, blocks_loaded[engine]);
          end
        end
        if (gaps == 0 || idles == 0) begin
          $display("BENCH FAIL load pauses: %0d paused cycles in gaps of a block and %0d between blocks, expected some of each",
                   gaps, idles);
        end
      end
    end
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      if (own_stall_first_addr[engine] >= 0) begin
        $display("FIGURE own_ready_stall_first_beat_engine%0d %0d", engine, own_stall_first_addr[engine]);
      end
    end
  end

endmodule
