// Scan exit testbench

module mlse_scan_exit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlse_model_pkg::*;

  localparam int UNITS = mlse_pkg::NUM_UNITS;

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] TABLE_BASE = 8'h10;

  // Clock half periods
  localparam realtime CORE_HALF = 0.5ns;
  localparam realtime AHB_HALF = 2.0ns;
  localparam realtime SHIFT_HALF = 5.0ns;

  // Minimum reset lengths in edges
  localparam int CORE_RESET_EDGES = 4;
  localparam int AHB_RESET_EDGES = 4;

  localparam int SHIFT_CYCLES = 96;

  // Three blocks per unit
  // The spare beats stay short of the next block, so the drain must drop their samples.
  localparam int STREAM_BLOCKS = 3 * UNITS;
  localparam int STREAM_BEATS = (96 * (STREAM_BLOCKS - 1) + 128 + 5) / 6;
  localparam int SPARE_BEATS_MAX = (96 * STREAM_BLOCKS + 127) / 6 - STREAM_BEATS;

  // Decision latency bound
  // The wait counts falling edges from the one before the last west beat's edge, so it allows one more.
  localparam int LATENCY_BOUND_CYCLES = 1108;

  localparam realtime WATCHDOG = 40us;

  // Ports
  logic        clk;
  logic        rst_n = 1'b0;
  logic        hclk;
  logic        hresetn = 1'b0;
  logic        west_in_valid = 1'b0;
  logic [47:0] west_in_data = '0;
  logic        west_in_ready;
  logic        west_dec_valid;
  logic [11:0] west_dec_data;
  logic        east_dec_valid;
  logic [11:0] east_dec_data;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  mlse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .west_in_valid  (west_in_valid),
    .west_in_data   (west_in_data),
    .west_in_ready  (west_in_ready),
    .west_dec_valid (west_dec_valid),
    .west_dec_data  (west_dec_data),
    .east_dec_valid (east_dec_valid),
    .east_dec_data  (east_dec_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  int seed = 1;
  longint unsigned random_state;
  bit bench_failed = 1'b0;
  bit bench_done = 1'b0;

  // Draw random numbers
  function automatic int unsigned random32();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % int'(high - low + 1));
  endfunction

  // Stop at first failure
  task automatic fail(string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("[%0t] scan_exit: check failed: %s", $realtime, message);
      $error("%s", message);
      $finish;
    end
  endtask

  task automatic progress(string message);
    $display("[%0t] scan_exit: %s", $realtime, message);
  endtask

  // Clock control
  localparam int CORE = 0;
  localparam int AHB = 1;
  logic    clock_level [2] = '{1'b0, 1'b0};
  bit      clock_running [2] = '{1'b0, 1'b0};
  realtime clock_half [2] = '{CORE_HALF, AHB_HALF};
  bit      clock_stop_pending [2] = '{1'b0, 1'b0};
  logic    clock_stop_level [2] = '{1'b0, 1'b0};

  assign clk = clock_level[CORE];
  assign hclk = clock_level[AHB];

  // Toggle each running clock
  for (genvar clock = 0; clock < 2; clock++) begin : g_clock
    initial begin
      forever begin
        wait (clock_running[clock]);
        #(clock_half[clock]);
        clock_level[clock] = !clock_level[clock];
        if (clock_stop_pending[clock] && clock_level[clock] === clock_stop_level[clock]) begin
          clock_running[clock] = 1'b0;
          clock_stop_pending[clock] = 1'b0;
        end
      end
    end
  end

  // Start both clocks
  task automatic start_clocks(realtime core_half, realtime ahb_half, realtime ahb_delay);
    clock_half[CORE] = core_half;
    clock_half[AHB] = ahb_half;
    clock_running[CORE] = 1'b1;
    if (ahb_delay == 0.0) begin
      clock_running[AHB] = 1'b1;
    end else begin
      fork
        begin
          #(ahb_delay);
          clock_running[AHB] = 1'b1;
        end
      join_none
    end
  endtask

  // Stop both clocks
  // Ask away from an edge to that level, so that a clock toggling at the same instant cannot stop early.
  task automatic stop_clocks(logic level);
    for (int clock = 0; clock < 2; clock++) begin
      clock_stop_level[clock] = level;
      clock_stop_pending[clock] = 1'b1;
    end
    wait (!clock_running[CORE] && !clock_running[AHB]);
    if (clk !== level || hclk !== level) begin
      fail($sformatf("clocks stopped at clk %b hclk %b, not both %b", clk, hclk, level));
    end
  endtask

  // Model the core reset synchronizer
  logic [1:0] core_synchronizer = 2'bxx;

  always @(posedge clk) begin
    core_synchronizer <= {core_synchronizer[0], rst_n};
  end

  // Hold and release both resets
  task automatic release_resets();
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_EDGES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    // Wait out the AHB reset
    repeat (3) @(negedge hclk);
    progress("resets released");
  endtask

  // Run one AHB transfer
  // Transfers go one at a time, driven and sampled at falling hclk edges.
  task automatic ahb_transfer(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data,
                              output logic response);
    int waits;

    // Present the address phase
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 8) begin
        fail($sformatf("address phase at %02h not taken, hreadyout %b", address, ahb_hreadyout));
      end
      @(negedge hclk);
    end

    // Drive the data phase
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 8'(random32());
    ahb_hwdata = write ? value : random32();
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 4) begin
        fail($sformatf("data phase at %02h still waiting, hreadyout %b", address, ahb_hreadyout));
      end
      @(negedge hclk);
    end
    if ($isunknown(ahb_hresp)) begin
      fail($sformatf("unknown hresp at %02h", address));
    end
    response = ahb_hresp;
    data = ahb_hrdata;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    logic response;
    ahb_transfer(1'b1, address, value, data, response);
    if (response !== 1'b0) begin
      fail($sformatf("write of %08h to %02h got ERROR", value, address));
    end
  endtask

  task automatic ahb_read(logic [7:0] address, output logic [31:0] data);
    logic response;
    ahb_transfer(1'b0, address, random32(), data, response);
    if (response !== 1'b0) begin
      fail($sformatf("read of %02h got ERROR", address));
    end
  endtask

  // Wait for STATUS.idle
  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 500; poll++) begin
      ahb_read(STATUS, status);
      if ($isunknown(status)) begin
        fail($sformatf("STATUS reads %08h", status));
      end
      if (status[0]) begin
        return;
      end
    end
    fail("STATUS.idle still 0 after 500 reads");
  endtask

  // Check the registers after reset
  task automatic check_after_reset();
    logic [31:0] data;
    ahb_read(CTRL, data);
    if (data !== 32'h0) begin
      fail($sformatf("CTRL reads %08h after the AHB reset", data));
    end
    wait_idle();
    ahb_read(STATUS, data);
    if (data[2] !== 1'b0 || data[3] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after the AHB reset, loaded and error must be 0", data));
    end
    progress($sformatf("registers reset, STATUS %08h", data));
  endtask

  // Tables and channel
  byte table_entries [48];
  table_t table_e;
  table_t table_f1;
  table_t table_f2;
  int symbol_history [6] = '{0, 0, 0, 0, 0, 0};

  // Load all 48 entries
  task automatic load_tables();
    logic [31:0] word;
    logic [31:0] data;

    // Draw new entries
    for (int entry = 0; entry < 48; entry++) begin
      table_entries[entry] = entry < 16 ? byte'(random_range(-90, 90)) : byte'(random_range(-30, 30));
    end
    for (int entry = 0; entry < 16; entry++) begin
      table_e[entry] = table_entries[entry];
      table_f1[entry] = table_entries[16 + entry];
      table_f2[entry] = table_entries[32 + entry];
    end

    // Write them as words
    for (int word_index = 0; word_index < 12; word_index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        word[8*lane +: 8] = table_entries[4*word_index + lane];
      end
      ahb_write(8'(TABLE_BASE + 4*word_index), word);
    end

    // Read them back
    for (int word_index = 0; word_index < 12; word_index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        word[8*lane +: 8] = table_entries[4*word_index + lane];
      end
      ahb_read(8'(TABLE_BASE + 4*word_index), data);
      if (data !== word) begin
        fail($sformatf("table word at %02h reads %08h, written %08h", TABLE_BASE + 4*word_index, data, word));
      end
    end
    ahb_read(STATUS, data);
    if (data[2] !== 1'b1 || data[3] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after loading, loaded must be 1 and error 0", data));
    end
    progress("tables loaded and read back");
  endtask

  // Draw one channel sample
  function automatic byte next_sample();
    int level;
    for (int step = 5; step > 0; step--) begin
      symbol_history[step] = symbol_history[step - 1];
    end
    symbol_history[0] = random_range(0, 3);
    level = int'(table_e[4 * symbol_history[0] + symbol_history[1]])
          + int'(table_f1[4 * symbol_history[2] + symbol_history[3]])
          + int'(table_f2[4 * symbol_history[4] + symbol_history[5]])
          + random_range(-8, 8);
    return byte'(level > 127 ? 127 : (level < -128 ? -128 : level));
  endfunction

  // Stream bookkeeping
  typedef struct {
    logic [11:0] symbols;
    int block;
    int beat;
  } decision_t;

  byte samples [$];
  decision_t expected_beats [$];
  int blocks_queued = 0;
  int blocks_out = 0;
  int beats_out = 0;
  int beats_left = 0;
  bit west_taken = 1'b0;
  bit port_checks = 1'b0;

  // Queue the model's decisions
  task automatic record_beat(logic [47:0] data);
    block_t block_samples;
    decided_t decided;
    decision_t decision;
    for (int sample = 0; sample < 6; sample++) begin
      samples.push_back(byte'(data[8*sample +: 8]));
    end
    while (blocks_queued < complete_blocks(samples.size())) begin
      for (int step = 0; step < 128; step++) begin
        block_samples[step] = samples[96 * blocks_queued + step];
      end
      decided = decode_block(block_samples, table_e, table_f1, table_f2);
      for (int beat = 0; beat < 16; beat++) begin
        for (int symbol = 0; symbol < 6; symbol++) begin
          decision.symbols[2*symbol +: 2] = decided[6*beat + symbol];
        end
        decision.block = blocks_queued;
        decision.beat = beat;
        expected_beats.push_back(decision);
      end
      blocks_queued++;
    end
  endtask

  // Offer west beats
  // Ready comes from a flop, so at a falling edge it already shows what the coming edge takes.
  task automatic drive_west();
    if (!(west_in_valid && !west_taken)) begin
      west_in_valid = beats_left > 0 && random_range(0, 99) < 75;
      for (int sample = 0; sample < 6; sample++) begin
        west_in_data[8*sample +: 8] = west_in_valid ? next_sample() : byte'(random32());
      end
    end
    west_taken = west_in_valid && west_in_ready === 1'b1;
    if (west_taken) begin
      record_beat(west_in_data);
      beats_left--;
    end
  endtask

  // Check the decision ports
  task automatic check_ports();
    decision_t decision;
    if (core_synchronizer[1] !== 1'b1) begin
      if (west_in_ready !== 1'b0 || west_dec_valid !== 1'b0 || east_dec_valid !== 1'b0) begin
        fail($sformatf("ready %b, valids %b/%b in the core reset", west_in_ready, west_dec_valid,
                       east_dec_valid));
      end
      return;
    end
    if ($isunknown({west_in_ready, west_dec_valid, east_dec_valid})) begin
      fail($sformatf("unknown port: ready %b, valids %b/%b", west_in_ready, west_dec_valid, east_dec_valid));
    end
    if (west_dec_valid !== east_dec_valid) begin
      fail($sformatf("west_dec_valid %b and east_dec_valid %b differ", west_dec_valid, east_dec_valid));
    end
    if (west_dec_valid) begin
      if (west_dec_data !== east_dec_data) begin
        fail($sformatf("west beat %03h and east beat %03h differ", west_dec_data, east_dec_data));
      end
      if (expected_beats.size() == 0) begin
        fail($sformatf("decision beat %03h with no complete block pending (%0d samples accepted)",
                       west_dec_data, samples.size()));
      end
      decision = expected_beats.pop_front();
      if (west_dec_data !== decision.symbols) begin
        fail($sformatf("block %0d beat %0d: got %03h, model %03h", decision.block, decision.beat,
                       west_dec_data, decision.symbols));
      end
      beats_out++;
      if (decision.beat == 15) begin
        blocks_out++;
      end
    end
  endtask

  // Check, drive and shift
  always @(negedge clk) begin
    if (port_checks) begin
      check_ports();
    end
    drive_west();
    if (scan_en) begin
      scan_in = 8'(random32());
    end
  end

  // Run one checked stream
  task automatic run_stream(string name);
    int spare;
    int waited;
    samples.delete();
    expected_beats.delete();
    blocks_queued = 0;
    blocks_out = 0;
    beats_out = 0;

    // Enable the core
    ahb_write(CTRL, 32'h1);
    spare = random_range(0, SPARE_BEATS_MAX);
    progress($sformatf("%s: enabled, sending %0d beats for %0d blocks", name, STREAM_BEATS + spare,
                       STREAM_BLOCKS));

    // Send the beats
    beats_left = STREAM_BEATS + spare;
    wait (beats_left == 0);
    progress($sformatf("%s: %0d samples accepted, %0d blocks queued", name, samples.size(), blocks_queued));
    if (blocks_queued != STREAM_BLOCKS) begin
      fail($sformatf("%0d blocks complete, expected %0d", blocks_queued, STREAM_BLOCKS));
    end

    // Wait for the last decision
    waited = 0;
    while (expected_beats.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > LATENCY_BOUND_CYCLES + 1) begin
        fail($sformatf("%0d beats still missing %0d cycles after the last west beat", expected_beats.size(),
                       waited));
      end
    end
    progress($sformatf("%s: %0d blocks, %0d beats checked, the last %0d cycles after the last west beat", name,
                       blocks_out, beats_out, waited));

    // Disable and drain
    ahb_write(CTRL, 32'h0);
    wait_idle();
    repeat (200) @(negedge clk);
    if (blocks_out != STREAM_BLOCKS || expected_beats.size() != 0) begin
      fail($sformatf("%0d blocks out after the drain, expected %0d", blocks_out, STREAM_BLOCKS));
    end
    progress($sformatf("%s: drained and idle", name));
  endtask

  // Run one scan session
  // The chains are stitched after placement, so scan_in reaches no flop here and scan_out is not checked.
  task automatic scan_session(logic level);
    string name;
    name = $sformatf("session %s", level ? "high" : "low");

    // Stop clocks, enter shift
    stop_clocks(level);
    port_checks = 1'b0;
    #10ns;
    scan_en = 1'b1;
    scan_in = 8'(random32());
    #10ns;
    progress($sformatf("%s: clocks stopped %0d, scan_en 1, shifting %0d cycles", name, level, SHIFT_CYCLES));

    // Shift at 10 ns
    start_clocks(SHIFT_HALF, SHIFT_HALF, 0.0);
    if (level) begin
      repeat (SHIFT_CYCLES - 1) @(posedge clk);
      @(negedge clk);
    end else begin
      repeat (SHIFT_CYCLES) @(posedge clk);
    end
    stop_clocks(level);
    progress($sformatf("%s: shift done, clocks stopped %0d with scan_en 1", name, level));

    // Leave shift, assert resets
    // scan_en changes only while both clocks stand, as the integration notes require.
    #10ns;
    scan_en = 1'b0;
    scan_in = '0;
    #10ns;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #10ns;
    progress($sformatf("%s: scan_en 0, resets asserted, functional clocks restart, first falling clk edge at %0t",
                       name, $realtime + (level ? CORE_HALF : 2 * CORE_HALF)));

    // Restart at the functional periods
    start_clocks(CORE_HALF, AHB_HALF, real'(random_range(0, 3999)) / 1000.0);
    fork
      begin
        wait (core_synchronizer[1] === 1'b0);
        port_checks = 1'b1;
      end
      release_resets();
    join

    // Reload and stream
    check_after_reset();
    load_tables();
    run_stream(name);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog: no verdict after %0t", $realtime));
  end

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    progress($sformatf("seed %0d, %0d units, %0d blocks a stream", seed, UNITS, STREAM_BLOCKS));

    // Power up and load
    start_clocks(CORE_HALF, AHB_HALF, real'(random_range(0, 3999)) / 1000.0);
    fork
      begin
        wait (core_synchronizer[1] === 1'b0);
        port_checks = 1'b1;
      end
      release_resets();
    join
    check_after_reset();
    load_tables();
    progress("idle with tables loaded");

    // Scan twice, high then low
    scan_session(1'b1);
    scan_session(1'b0);

    bench_done = 1'b1;
    progress("both sessions done");
    $finish;
  end

  // Print the verdict
  // A final block prints it, so an error that ends the run early still leaves BENCH FAIL last.
  final begin
    if (bench_done && !bench_failed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
