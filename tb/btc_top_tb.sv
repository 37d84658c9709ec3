// Block turbo decoder top testbench
`timescale 1ns/1ps

module btc_top_tb;

  // frame format
  localparam integer FRAME_BEATS = 1024;
  localparam integer FRAME_WORDS = 439;
  localparam integer TABLE_BYTES = 33;
  localparam integer MAX_VECTORS = 128;
  localparam integer FRAME_SLOTS = 256;
  localparam integer STORE_SLOTS = 6;

  // register map
  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h004;
  localparam [11:0] ADDR_COMMIT = 12'h008;
  localparam [11:0] ADDR_FRAMES_IN = 12'h010;
  localparam [11:0] ADDR_FRAMES_OUT = 12'h014;
  localparam [11:0] ADDR_SET_FRAME = 12'h018;
  localparam [11:0] ADDR_SOF_ERRORS = 12'h01C;
  localparam [11:0] ADDR_TABLES = 12'h100;
  localparam [11:0] ADDR_CODE = 12'h120;
  localparam [31:0] ID_VALUE = 32'h42544331;

  // table sets
  localparam integer SET_RESET = 0;
  localparam integer SET_ALT = 1;
  localparam integer SET_LOW = 2;

  // clocks
  localparam real HCLK_PERIOD_NS = 2.5;
  real clk_period_ns;
  reg clk = 1'b0;
  reg hclk = 1'b0;

  // core ports
  reg rst_n = 1'b0;
  reg smp_valid = 1'b0;
  wire smp_ready;
  reg [31:0] smp_data = 32'd0;
  reg smp_sof = 1'b0;
  wire bit_valid;
  reg bit_ready = 1'b0;
  wire [31:0] bit_data;
  wire bit_sof;
  wire bit_last;

  // fabric ports
  reg hresetn = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd0;
  reg [2:0] ahb_hburst = 3'd0;
  reg [3:0] ahb_hprot = 4'd0;
  reg ahb_hmastlock = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // scan ports
  reg scan_en = 1'b0;
  reg [18:0] scan_in = 19'd0;
  wire [18:0] scan_out;

  btc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_sof(smp_sof),
    .bit_valid(bit_valid),
    .bit_ready(bit_ready),
    .bit_data(bit_data),
    .bit_sof(bit_sof),
    .bit_last(bit_last),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reference vectors
  reg [31:0] count_file [0:0];
  reg [31:0] sample_memory [0:MAX_VECTORS*FRAME_BEATS-1];
  reg [31:0] word_memory [0:MAX_VECTORS*FRAME_WORDS-1];
  reg [31:0] word_alt_memory [0:MAX_VECTORS*FRAME_WORDS-1];
  reg [31:0] word_low_memory [0:MAX_VECTORS*FRAME_WORDS-1];
  reg [7:0] alt_table [0:TABLE_BYTES-1];
  reg [7:0] low_table [0:TABLE_BYTES-1];
  reg [31:0] extra_count_file [0:0];
  integer vector_count;
  integer extra_count;

  // run control
  string run_tests;
  string test_name;
  integer seed;
  integer watchdog_ns;
  integer cycle = 0;
  integer hcycle = 0;

  // report the first failure only, since $finish lets the current time step complete
  reg failed = 1'b0;

  task automatic fail(input string message);
    if (!failed && test_name == "") begin
      $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    end else if (!failed) begin
      $display("BENCH FAIL %s (test %s, at %0.1f ns, core cycle %0d)", message, test_name, $realtime, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  function automatic integer vector_of(input integer frame);
    vector_of = frame % vector_count;
  endfunction

  // the extra frames follow the base vectors
  function automatic integer extra_vector(input integer index);
    extra_vector = vector_count + index % extra_count;
  endfunction

  `include "btc_top_tb_ahb.sv"
  `include "btc_top_tb_stream.sv"

  // Keep the run sequences in a class. Verilator inlines a module task at every
  // call, which makes the bench's C++ too large to compile in reasonable time.
  class bench_runs;
    `include "btc_top_tb_access.sv"
    `include "btc_top_tb_runs.sv"
  endclass

  bench_runs runs;

  // core clock from the first clock's period
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    note($sformatf("core clock period %0.3f ns", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // fabric clock, offset so that the two clocks never share an edge
  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // resets, driven from the levels that the runs set
  // The runs never write rst_n or hresetn from the class, because Verilator
  // can leave a continuous assignment stale after a write made in a class
  // task. On the gate netlists the slave then dropped the transfer in the
  // first cycle after hresetn rose, and CORE_RESET stayed 0 in a core reset.
  // hresetn changes at the rising edge of hclk and rst_n at the falling edge
  // of clk.
  reg hresetn_level = 1'b0;
  reg rst_n_level = 1'b0;

  always @(posedge hclk) begin
    hresetn <= hresetn_level;
  end

  always @(negedge clk) begin
    rst_n <= rst_n_level;
  end

  // load vectors
  task automatic load_vectors;
    integer frame;
    integer word;
    $readmemh("tests/cases/top/count.hex", count_file);
    vector_count = count_file[0];
    if (vector_count < 1 || vector_count > MAX_VECTORS) begin
      fail($sformatf("tests/cases/top/count.hex gives %0d frames, expected 1 to %0d", vector_count, MAX_VECTORS));
    end
    $readmemh("tests/cases/top/samples.hex", sample_memory);
    $readmemh("tests/cases/top/words.hex", word_memory);
    $readmemh("tests/cases/top/words_alt.hex", word_alt_memory);
    $readmemh("tests/cases/top/alt_tables.hex", alt_table);

    // extra frames and the low-beta set
    $readmemh("tests/cases/top/extra/count.hex", extra_count_file);
    extra_count = extra_count_file[0];
    if (extra_count < 1 || vector_count + extra_count > MAX_VECTORS) begin
      fail($sformatf("tests/cases/top/extra/count.hex gives %0d extra frames, expected 1 to %0d", extra_count,
                     MAX_VECTORS - vector_count));
    end
    $readmemh("tests/cases/top/extra/samples.hex", sample_memory, vector_count * FRAME_BEATS);
    $readmemh("tests/cases/top/extra/words.hex", word_memory, vector_count * FRAME_WORDS);
    $readmemh("tests/cases/top/extra/words_alt.hex", word_alt_memory, vector_count * FRAME_WORDS);
    $readmemh("tests/cases/top/extra/words_low.hex", word_low_memory);
    $readmemh("tests/cases/top/extra/low_tables.hex", low_table);

    // check the stream padding of every last word
    for (frame = 0; frame < vector_count + extra_count; frame = frame + 1) begin
      word = frame * FRAME_WORDS + FRAME_WORDS - 1;
      if (word_memory[word][31:26] != 6'd0 || word_alt_memory[word][31:26] != 6'd0 || word_low_memory[word][31:26] != 6'd0) begin
        fail($sformatf("vector frame %0d: last word has padding bits set, the vector files are incomplete", frame));
      end
    end
    note($sformatf("loaded %0d vector frames and %0d extra frames", vector_count, extra_count));
  endtask

  // chained tests
  localparam integer WATCHDOG_NS = 60000;
  localparam integer LONG_WATCHDOG_NS = 160000;
  localparam integer POWER_ON_HCLK_CYCLES = 16;
  localparam integer POWER_ON_WATCHDOG_NS = 5000;
  string tests [$];

  function automatic known_test(input string name);
    known_test = name == "workload" || name == "core_reset_traffic" || name == "core_reset_output"
                 || name == "fabric_reset" || name == "first_access" || name == "commit" || name == "ahb_in_core_reset"
                 || name == "backpressure" || name == "sof" || name == "ahb_protocol" || name == "commit_twice"
                 || name == "fabric_reset_commit" || name == "status_power_on" || name == "status_core_first"
                 || name == "status_fabric_reset" || name == "counter_copy_reset";
  endfunction

  // tests that check the design from the real power-on, while flops without reset hold the start's values
  function automatic power_on_test(input string name);
    power_on_test = name == "first_access" || name == "status_power_on" || name == "status_core_first";
  endfunction

  function automatic integer test_watchdog_ns(input string name);
    if (name == "backpressure" || name == "commit_twice" || name == "ahb_in_core_reset" || name == "commit"
        || name == "fabric_reset_commit") begin
      test_watchdog_ns = LONG_WATCHDOG_NS;
    end else begin
      test_watchdog_ns = WATCHDOG_NS;
    end
  endfunction

  // split the +test list at its commas
  task automatic parse_tests(input string list);
    integer first;
    integer index;
    first = 0;
    for (index = 0; index <= list.len(); index = index + 1) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  function automatic longint greatest_divisor(input longint a, input longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    greatest_divisor = a;
  endfunction

  // copy $realtime first, because a product with it is taken as an integer
  function automatic longint now_ps;
    real now_ns;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
  endfunction

  // Put the design and the bench back to their state at time 0
  // The bench draws from one random generator in every clock cycle, so the
  // next test draws what it draws alone only if it starts at the clock phase
  // of time 0, with every bench variable at its initial value. The test
  // therefore starts at a falling edge of clk that lies a whole number of
  // periods of both clocks after time 0.
  task automatic power_on_again;
    longint rise_ps;
    longint clk_period_ps;
    longint hclk_period_ps;
    longint phase_period_ps;
    integer asserted_hcycle;
    integer held_cycles;

    // assert both resets
    @(posedge clk);
    rst_n_level = 1'b0;
    hresetn_level = 1'b0;
    asserted_hcycle = hcycle;
    repeat (POWER_ON_HCLK_CYCLES) @(posedge hclk);
    if (rst_n !== 1'b0 || hresetn !== 1'b0) begin
      fail("rst_n or hresetn did not fall for the power-on sequence");
    end

    // find the period after which both clocks repeat their phase
    @(posedge clk);
    rise_ps = now_ps();
    @(posedge clk);
    clk_period_ps = now_ps() - rise_ps;
    @(posedge hclk);
    rise_ps = now_ps();
    @(posedge hclk);
    hclk_period_ps = now_ps() - rise_ps;
    phase_period_ps = clk_period_ps / greatest_divisor(clk_period_ps, hclk_period_ps) * hclk_period_ps;

    // keep the wait within the watchdog's allowance for a power-on
    if (phase_period_ps > (POWER_ON_WATCHDOG_NS - 1000) * 1000) begin
      fail($sformatf("clk (%0d ps) and hclk (%0d ps) repeat their phase only every %0d ps, more than the power-on sequence allows",
                     clk_period_ps, hclk_period_ps, phase_period_ps));
    end
    do begin
      @(negedge clk);
    end while (now_ps() % phase_period_ps != 0);

    // restart every model, monitor, counter and driver
    held_cycles = hcycle - asserted_hcycle - 1;
    cycle = 0;
    hcycle = 0;
    scan_en = 1'b0;
    scan_in = 19'd0;
    stream_power_on();
    ahb_power_on();
    note($sformatf("both resets held low for %0d hclk cycles, bench back to its state at time 0", held_cycles));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": runs.run_workload();
      "core_reset_traffic": runs.run_core_reset_traffic();
      "core_reset_output": runs.run_core_reset_output();
      "fabric_reset": runs.run_fabric_reset();
      "first_access": runs.run_first_access();
      "commit": runs.run_commit();
      "ahb_in_core_reset": runs.run_ahb_in_core_reset();
      "backpressure": runs.run_backpressure();
      "sof": runs.run_sof();
      "ahb_protocol": runs.run_ahb_protocol();
      "commit_twice": runs.run_commit_twice();
      "fabric_reset_commit": runs.run_fabric_reset_commit();
      "status_power_on": runs.run_status_power_on();
      "status_core_first": runs.run_status_core_first();
      "status_fabric_reset": runs.run_status_fabric_reset();
      "counter_copy_reset": runs.run_counter_copy_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run dispatch
  initial begin
    integer index;
    if (!$value$plusargs("test=%s", run_tests)) begin
      run_tests = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    parse_tests(run_tests);

    // check the list and give each test its time
    watchdog_ns = 0;
    for (index = 0; index < tests.size(); index = index + 1) begin
      if (!known_test(tests[index])) begin
        fail($sformatf("unknown test \"%s\" in the list %s", tests[index], run_tests));
      end
      if (index > 0 && power_on_test(tests[index])) begin
        fail($sformatf("test %s checks the real power-on, so it must be the first of its list %s", tests[index], run_tests));
      end
      watchdog_ns = watchdog_ns + test_watchdog_ns(tests[index]) + (index > 0 ? POWER_ON_WATCHDOG_NS : 0);
    end
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run %s did not finish within %0d ns", run_tests, watchdog_ns));
      end
    join_none

    load_vectors();
    note($sformatf("run %s, seed %0d, watchdog %0d ns", run_tests, seed, watchdog_ns));
    for (index = 0; index < tests.size() && !failed; index = index + 1) begin
      test_name = tests[index];
      if (index > 0) begin
        note($sformatf("power-on sequence before test %s", test_name));
        power_on_again();
      end

      // each test draws from the run's seed, as when it runs alone
      void'($urandom(seed));
      note($sformatf("test %s (%0d of %0d) started, seed %0d", test_name, index + 1, tests.size(), seed));
      runs = new;
      run_test(test_name);
      if (!failed) begin
        note($sformatf("test %s finished", test_name));
      end
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
