// Sequence detector testbench

module mlse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlse_model_pkg::*;

  localparam int UNITS = mlse_pkg::NUM_UNITS;

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] TABLE_BASE = 8'h10;

  // Responses expected by the AHB helpers
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ANY = 2;

  // West source modes
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_CONTINUOUS = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_COUNTED = 3;
  localparam int SOURCE_BURSTY = 4;
  localparam int SOURCE_PACED = 5;

  // Sample generators
  localparam int GEN_UNIFORM = 0;
  localparam int GEN_CHANNEL = 1;
  localparam int GEN_EXTREME = 2;
  localparam int GEN_TWO_LEVEL = 3;

  // Table styles
  localparam int STYLE_DISTINCT = 0;
  localparam int STYLE_EQUAL = 1;
  localparam int STYLE_EXTREME = 2;
  localparam int STYLE_RANDOM = 3;
  localparam int STYLE_ZERO = 4;
  localparam int STYLE_SELF_LOOP = 5;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_AHB = 1;
  localparam int RESET_BOTH = 2;

  // Table copy length in core cycles
  localparam int COPY_CYCLES = 48;

  // Decision latency bounds in core cycles, from the edge that accepts the beat completing a block to the edges
  // that launch the block's first and last decision beats
  localparam int LATENCY_BOUND_CYCLES = 1108;
  localparam int LATENCY_FIRST_BOUND_CYCLES = 1093;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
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
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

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

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  real clk_high_ns = 0.555;
  real clk_low_ns = 0.556;
  real hclk_period_ns = 4.0;
  real hclk_phase_ns = 0.0;
  real watchdog_us = 100.0;
  bit bench_failed = 1'b0;
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  // Random numbers, own generator so that every simulator sees the same stimulus
  function automatic int unsigned random32();
    longint unsigned product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Stop at the first failed check
  task automatic fail(string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("[%0t] %s: check failed: %s", $realtime, test_name, message);
      $display("BENCH FAIL");
      $error("%s", message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic progress(string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endtask

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  endtask

  task automatic run_ahb_clock(real phase_ns);
    #(phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  // Reset synchronizer models, entry and exit two edges after the pin

  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  int core_reset_edges = 0;
  logic ahb_sync_first = 1'b0;
  logic ahb_sync_second = 1'b0;
  logic ahb_reset_taken = 1'b0;
  int ahb_reset_edges = 0;

  always @(posedge clk) begin
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    if (rst_n === 1'b0 && core_reset_edges < 2) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  // The AHB side counts from the edge where its internal reset has acted
  always @(posedge hclk) begin
    ahb_sync_first <= hresetn;
    ahb_sync_second <= ahb_sync_first;
    ahb_reset_taken <= ahb_sync_second !== 1'b1;
    if ((hresetn === 1'b0 || ahb_reset_edges == 2) && ahb_reset_edges < 3) begin
      ahb_reset_edges <= ahb_reset_edges + 1;
    end
  end

  // Note where the request falls, at the third hclk edge at which hresetn is low
  int ahb_low_edges = 0;
  realtime request_drop_time = 0.0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      ahb_low_edges++;
      if (ahb_low_edges == 3) begin
        request_drop_time = $realtime;
      end
    end else begin
      ahb_low_edges = 0;
    end
  end

  function automatic bit core_in_reset();
    return core_sync_second !== 1'b1;
  endfunction

  function automatic bit ahb_in_reset();
    return ahb_sync_second !== 1'b1;
  endfunction

  // Register shadow and stream bookkeeping

  byte shadow_table [48];
  bit shadow_written [48];
  byte copied_table [48];
  bit shadow_enable = 1'b0;
  bit core_known_idle = 1'b0;

  // Loaded flags as the slave holds them in the current hclk cycle, and as the coming edge leaves them
  logic [47:0] loaded_flags = '0;
  logic [47:0] loaded_next = '0;

  // Error flag as the slave holds it in the current hclk cycle, and what the coming edge does to it
  logic error_flag = 1'bx;
  bit error_reset_coming = 1'b0;
  bit error_clear_coming = 1'b0;

  // Stream under check
  int stream_number = 0;
  int stream_floor = 0;
  bit stream_open = 1'b0;
  bit stream_armed = 1'b1;
  bit stream_gap_seen = 1'b0;
  int stream_low_run = 0;
  byte stream_samples [$];
  int stream_blocks_queued = 0;
  int stream_blocks_output = 0;
  int stream_beats_output = 0;
  longint stream_block_cycle [$];
  table_t stream_e;
  table_t stream_f1;
  table_t stream_f2;

  // Expected decision beats, with their origin for messages
  logic [11:0] expected_beats [$];
  int expected_stream [$];
  int expected_block [$];
  int expected_beat [$];
  longint expected_done_cycle [$];

  // Decision latency of every block
  int latency_blocks = 0;
  longint latency_max = 0;
  longint latency_first_max = 0;
  longint last_beat_cycle = 0;

  // Totals
  longint cycle = 0;
  longint ready_blocked_until = 0;
  int total_beats_in = 0;
  int total_beats_out = 0;
  int total_blocks_out = 0;
  int total_streams = 0;
  int total_ahb = 0;
  longint ready_high_cycles = 0;
  longint throttled_cycles = 0;
  int total_stalled = 0;

  // Set while a stream cut by a reset in its table copy is open; none of its blocks may complete
  bit cut_stream_guard = 1'b0;
  int swept_points = 0;

  // The core copies the tables after an enable, and again after a core reset
  function automatic void snapshot_tables();
    for (int i = 0; i < 48; i++) begin
      copied_table[i] = shadow_table[i];
    end
  endfunction

  function automatic void tables_from_copy(output table_t e, output table_t f1, output table_t f2);
    for (int i = 0; i < 16; i++) begin
      e[i] = copied_table[i];
      f1[i] = copied_table[16 + i];
      f2[i] = copied_table[32 + i];
    end
  endfunction

  // Close the stream at a disable or an AHB reset; its late beats still count
  function automatic void arm_stream_end();
    if (!stream_armed) begin
      stream_armed = 1'b1;
      stream_gap_seen = 1'b0;
      stream_low_run = 0;
    end
  endfunction

  // Core reset drops everything in flight
  function automatic void drop_stream();
    expected_beats.delete();
    expected_stream.delete();
    expected_block.delete();
    expected_beat.delete();
    expected_done_cycle.delete();
    stream_samples.delete();
    stream_open = 1'b0;
    stream_armed = 1'b1;
    stream_gap_seen = 1'b0;
    stream_low_run = 0;
    stream_floor = stream_number;
  endfunction

  task automatic start_stream();
    if (expected_beats.size() != 0) begin
      fail($sformatf("stream %0d started with %0d beats of stream %0d still to come out",
                     stream_number + 1, expected_beats.size(), stream_number));
    end
    stream_number++;
    total_streams++;
    stream_samples.delete();
    stream_blocks_queued = 0;
    stream_blocks_output = 0;
    stream_beats_output = 0;
    stream_block_cycle.delete();
    tables_from_copy(stream_e, stream_f1, stream_f2);
    stream_open = 1'b1;

    // A stream whose first beat comes after a disable or an AHB reset is already closing
    stream_armed = !shadow_enable;
    stream_gap_seen = 1'b0;
    progress($sformatf("stream %0d starts at cycle %0d", stream_number, cycle));
  endtask

  function automatic void queue_block(int block);
    block_t x;
    decided_t decided;
    logic [11:0] beat;
    for (int n = 0; n < 128; n++) begin
      x[n] = stream_samples[96 * block + n];
    end
    decided = decode_block(x, stream_e, stream_f1, stream_f2);
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 6; i++) begin
        beat[2*i +: 2] = decided[6*j + i];
      end
      expected_beats.push_back(beat);
      expected_stream.push_back(stream_number);
      expected_block.push_back(block);
      expected_beat.push_back(j);
      expected_done_cycle.push_back(cycle);
    end
  endfunction

  task automatic record_beat(logic [47:0] data);
    if (!stream_open || (stream_armed && stream_gap_seen)) begin
      start_stream();
    end
    for (int i = 0; i < 6; i++) begin
      stream_samples.push_back(byte'(data[8*i +: 8]));
    end
    total_beats_in++;
    while (stream_blocks_queued < complete_blocks(stream_samples.size())) begin
      if (cut_stream_guard) begin
        fail($sformatf("block %0d of stream %0d is complete, but a reset cut the stream in its table copy",
                       stream_blocks_queued, stream_number));
      end
      queue_block(stream_blocks_queued);
      stream_blocks_queued++;
    end
  endtask

  task automatic check_beat(logic [11:0] data);
    logic [11:0] expected;
    int origin_stream;
    int origin_block;
    int origin_beat;
    longint latency;
    if (cut_stream_guard) begin
      fail($sformatf("decision beat %03h while a stream cut by a reset in its table copy is open", data));
    end
    if (expected_beats.size() == 0) begin
      fail($sformatf("decision beat %03h with no complete block pending (stream %0d, %0d samples accepted)",
                     data, stream_number, stream_samples.size()));
    end
    expected = expected_beats.pop_front();
    origin_stream = expected_stream.pop_front();
    origin_block = expected_block.pop_front();
    origin_beat = expected_beat.pop_front();
    if (data !== expected) begin
      fail($sformatf("stream %0d block %0d beat %0d: got %03h, model %03h",
                     origin_stream, origin_block, origin_beat, data, expected));
    end

    // Check that the beats of a block come in consecutive cycles
    if (origin_beat != 0 && last_beat_cycle != cycle - 1) begin
      fail($sformatf("stream %0d block %0d beat %0d came %0d cycles after the beat before it",
                     origin_stream, origin_block, origin_beat, cycle - last_beat_cycle));
    end
    last_beat_cycle = cycle;

    // Count edges from the one that took the block's last sample to the one that launched this beat
    latency = cycle - 1 - expected_done_cycle.pop_front();
    if (origin_beat == 0) begin
      if (latency > latency_first_max) begin
        latency_first_max = latency;
      end
      if (latency > LATENCY_FIRST_BOUND_CYCLES) begin
        fail($sformatf("stream %0d block %0d: first decision beat %0d cycles after its last sample, bound %0d",
                       origin_stream, origin_block, latency, LATENCY_FIRST_BOUND_CYCLES));
      end
    end
    if (origin_beat == 15) begin
      latency_blocks++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_BOUND_CYCLES) begin
        fail($sformatf("stream %0d block %0d: last decision beat %0d cycles after its last sample, bound %0d",
                       origin_stream, origin_block, latency, LATENCY_BOUND_CYCLES));
      end
    end
    total_beats_out++;
    if (origin_stream == stream_number) begin
      stream_beats_output++;
      if (origin_beat == 0) begin
        stream_block_cycle.push_back(cycle);
      end
      if (origin_beat == 15) begin
        stream_blocks_output++;
      end
    end
    if (origin_beat == 15) begin
      total_blocks_out++;
    end
  endtask

  // West source

  int source_mode = SOURCE_OFF;
  int source_valid_percent = 100;
  int source_hold_percent = 50;
  int source_beats_left = 0;
  int source_burst_left = 0;
  bit source_burst_on = 1'b0;
  int source_pace = 16;
  int pace_beats = 0;
  int pace_cycles = 0;
  int generator = GEN_UNIFORM;
  int channel_noise = 8;
  int two_level_low = -6;
  int two_level_high = 10;
  int two_level_middle_percent = 0;
  bit two_level_alternate = 1'b0;
  bit two_level_phase = 1'b0;
  byte channel_table [48];
  int channel_history [6] = '{0, 0, 0, 0, 0, 0};
  bit source_accepted = 1'b0;

  function automatic byte clamp_sample(int value);
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return -8'sd128;
    end
    return byte'(value);
  endfunction

  function automatic byte next_sample();
    int level;
    case (generator)
      GEN_CHANNEL: begin
        for (int k = 5; k > 0; k--) begin
          channel_history[k] = channel_history[k - 1];
        end
        channel_history[0] = random_range(0, 3);
        level = int'(channel_table[4 * channel_history[0] + channel_history[1]])
              + int'(channel_table[16 + 4 * channel_history[2] + channel_history[3]])
              + int'(channel_table[32 + 4 * channel_history[4] + channel_history[5]])
              + random_range(-channel_noise, channel_noise);
        return clamp_sample(level);
      end
      GEN_TWO_LEVEL: begin
        // Two levels keep the metrics of the four states close, levels in between make them differ by odd amounts
        if (random_percent(two_level_middle_percent)) begin
          return byte'(random_range(1, 2));
        end
        if (two_level_alternate) begin
          two_level_phase = !two_level_phase;
          return two_level_phase ? byte'(two_level_low) : byte'(two_level_high);
        end
        return random_percent(50) ? byte'(two_level_low) : byte'(two_level_high);
      end
      GEN_EXTREME: begin
        case (random_range(0, 5))
          0: return -8'sd128;
          1: return 8'sd127;
          2: return -8'sd127;
          3: return 8'sd126;
          4: return 8'sd0;
          default: return byte'(random32());
        endcase
      end
      default: begin
        return byte'(random32());
      end
    endcase
  endfunction

  function automatic logic [47:0] next_beat();
    logic [47:0] beat;
    for (int i = 0; i < 6; i++) begin
      beat[8*i +: 8] = next_sample();
    end
    return beat;
  endfunction

  task automatic drive_west();
    logic valid;
    logic [47:0] data;

    // Choose the beat for the coming edge
    case (source_mode)
      SOURCE_CONTINUOUS: valid = 1'b1;
      SOURCE_RANDOM: valid = random_percent(source_valid_percent);
      SOURCE_COUNTED: valid = source_beats_left > 0;
      SOURCE_PACED: valid = pace_beats < 16;
      SOURCE_BURSTY: begin
        if (source_burst_left == 0) begin
          source_burst_on = !source_burst_on;
          source_burst_left = source_burst_on ? random_range(5, 120) : random_range(5, 300);
        end
        source_burst_left--;
        valid = source_burst_on;
      end
      default: valid = 1'b0;
    endcase
    if (valid && west_in_valid && !source_accepted && random_percent(source_hold_percent)) begin
      data = west_in_data;
    end else if (valid) begin
      data = next_beat();
    end else begin
      data = {random32(), random32()};
    end
    west_in_valid = valid;
    west_in_data = data;

    // Ready comes from a flop, so it already shows the coming edge
    source_accepted = valid && core_reset_edges >= 2 && !core_in_reset() && west_in_ready === 1'b1;
    if (source_accepted) begin
      record_beat(data);
      if (source_mode == SOURCE_COUNTED) begin
        source_beats_left--;
      end
    end

    // Paced source: 16 beats (one block stride) every source_pace cycles
    if (source_mode == SOURCE_PACED) begin
      pace_beats += int'(source_accepted);
      pace_cycles++;
      if (pace_beats == 16 && pace_cycles >= source_pace) begin
        pace_beats = 0;
        pace_cycles = 0;
      end
    end
  endtask

  // Core-side port checks, sampled mid-cycle

  task automatic check_core_ports();
    if (core_in_reset()) begin
      if (west_in_ready !== 1'b0) begin
        fail($sformatf("west_in_ready is %b in a cycle where the core reset is active", west_in_ready));
      end
      if (west_dec_valid !== 1'b0 || east_dec_valid !== 1'b0) begin
        fail($sformatf("decision valids %b/%b in a cycle where the core reset is active",
                       west_dec_valid, east_dec_valid));
      end
      if (expected_beats.size() != 0 || (stream_open && !stream_armed)) begin
        progress($sformatf("core reset drops stream %0d with %0d samples, %0d beats not yet out",
                           stream_number, stream_samples.size(), expected_beats.size()));
      end
      drop_stream();
      if (shadow_enable) begin
        snapshot_tables();
      end
      ready_blocked_until = cycle + COPY_CYCLES;
      return;
    end

    if ($isunknown({west_in_ready, west_dec_valid, east_dec_valid})) begin
      fail($sformatf("unknown port value: west_in_ready %b west_dec_valid %b east_dec_valid %b",
                     west_in_ready, west_dec_valid, east_dec_valid));
    end
    if (west_dec_valid !== east_dec_valid) begin
      fail($sformatf("west_dec_valid %b and east_dec_valid %b differ", west_dec_valid, east_dec_valid));
    end
    if (west_dec_valid) begin
      if (west_dec_data !== east_dec_data) begin
        fail($sformatf("west beat %03h and east beat %03h differ", west_dec_data, east_dec_data));
      end
      check_beat(west_dec_data);
    end

    if (west_in_ready) begin
      if (cycle <= ready_blocked_until) begin
        fail($sformatf("west_in_ready high %0d cycles before the table copy can have finished",
                       ready_blocked_until - cycle + 1));
      end
      if (core_known_idle) begin
        fail("west_in_ready high while the core is idle and disabled");
      end
      ready_high_cycles++;
      stream_low_run = 0;
    end else begin
      if (stream_open && !stream_armed && west_in_valid) begin
        throttled_cycles++;
      end
      stream_low_run++;
      if (stream_armed && stream_low_run >= COPY_CYCLES) begin
        stream_gap_seen = 1'b1;
      end
    end
  endtask

  // Port changes must follow a clk rising edge
  realtime last_clk_rise = 0.0;
  realtime core_port_changes [$];

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(posedge west_in_ready or negedge west_in_ready or posedge west_dec_valid or negedge west_dec_valid
           or posedge east_dec_valid or negedge east_dec_valid) begin
    core_port_changes.push_back($realtime);
  end

  task automatic check_core_port_timing();
    foreach (core_port_changes[i]) begin
      if (core_port_changes[i] != last_clk_rise) begin
        fail($sformatf("a core port changed at %0t, not at a clk rising edge (last at %0t)",
                       core_port_changes[i], last_clk_rise));
      end
    end
    core_port_changes.delete();
  endtask

  always @(negedge clk) begin
    cycle++;
    if (core_reset_edges >= 2) begin
      check_core_port_timing();
      check_core_ports();
    end else begin
      core_port_changes.delete();
    end
    drive_west();
  end

  // AHB master, one address phase and one data phase in flight

  typedef struct packed {
    logic        other;
    logic [7:0]  other_waits;
    logic        sel;
    logic [1:0]  trans;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic        write;
    logic [31:0] wdata;
    logic [31:0] id;
  } ahb_transfer_t;

  ahb_transfer_t ahb_pending [$];
  ahb_transfer_t ahb_address = '0;
  bit ahb_address_valid = 1'b0;
  ahb_transfer_t ahb_data = '0;
  bit ahb_data_valid = 1'b0;
  bit ahb_data_stalled = 1'b0;
  int ahb_data_waits = 0;
  int ahb_stall_waits = 0;
  bit ahb_data_judged = 1'b0;
  bit ahb_judge_optional = 1'b0;
  int ahb_judge_waits = 0;
  bit ahb_judge_loaded = 1'b0;
  string ahb_data_trace = "";
  longint hcycle = 0;
  ahb_transfer_t other_data = '0;
  bit other_data_valid = 1'b0;
  int other_waits_left = 0;
  logic other_active = 1'b0;
  logic other_ready = 1'b1;
  int ahb_next_id = 0;
  bit ahb_done [int];
  int ahb_last_done = -1;
  bit ahb_result [int];
  logic [31:0] ahb_read_data [int];

  // Per transfer: the hclk cycle of its address phase, whether the reset held it, the loaded bit and the error flag
  // in its last data cycle, and its data phase as one letter a cycle: w wait, e first ERROR cycle, o OKAY, E ERROR
  longint ahb_taken_cycle [int];
  realtime ahb_end_time [int];
  bit ahb_held [int];
  bit ahb_loaded_seen [int];
  logic ahb_error_seen [int];
  string ahb_trace [int];

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  // HREADYOUT is high from the edge where the internal reset acted, unless a transfer is stalled
  task automatic check_ahb_idle_outputs();
    if (ahb_in_reset() || ahb_reset_taken) begin
      if (ahb_reset_taken && !ahb_data_valid && ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout is %b during the AHB reset (hresetn %b)", ahb_hreadyout, hresetn));
      end
    end else if (!ahb_data_valid) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("slave shows hreadyout %b hresp %b with no data phase", ahb_hreadyout, ahb_hresp));
      end
    end else if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("unknown hreadyout or hresp in a data phase");
    end
  endtask

  always @(posedge hclk) begin
    loaded_flags <= loaded_next;
  end

  // Expected response of a CTRL write that the slave judges in its data phase
  function automatic bit judged_error();
    return ahb_data.size > 2 || (ahb_data.wdata[0] && !ahb_judge_loaded);
  endfunction

  always @(negedge hclk) begin
    logic ready_now;
    int entry;

    hcycle++;
    loaded_next = loaded_flags;

    // Step the error flag model
    // The reset wins over a new ERROR, whose first cycle this is, and a new ERROR over a clear.
    if (error_reset_coming) begin
      error_flag = 1'b0;
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      error_flag = 1'b1;
    end else if (error_clear_coming) begin
      error_flag = 1'b0;
    end
    error_reset_coming = ahb_in_reset();
    error_clear_coming = 1'b0;

    // Drive the data phase that ends at the coming edge
    other_active = other_data_valid;
    other_ready = other_waits_left == 0;
    if (ahb_data_valid && ahb_data.write) begin
      ahb_hwdata = ahb_data.wdata;
    end else if (other_data_valid) begin
      ahb_hwdata = other_data.wdata;
    end else begin
      ahb_hwdata = random32();
    end
    ready_now = other_data_valid ? other_ready : ahb_hreadyout;

    if (ahb_reset_edges >= 3) begin
      check_ahb_idle_outputs();
    end

    // Finish or extend the data phases
    if (ahb_data_valid) begin
      if (ready_now === 1'b1) begin
        if (ahb_hresp === 1'b1 && ahb_data_waits != 1) begin
          fail($sformatf("ERROR response at %02h without its first cycle (%0d waits)",
                         ahb_data.addr, ahb_data_waits));
        end
        if (ahb_hresp === 1'b0 && ahb_data_waits != 0) begin
          fail($sformatf("OKAY response at %02h after %0d wait states", ahb_data.addr, ahb_data_waits));
        end

        // Check the judged CTRL write: one wait state, then OKAY unless it sets enable with loaded still 0
        if (ahb_data_judged && !ahb_data_stalled && !ahb_judge_optional && ahb_judge_waits != 1) begin
          fail($sformatf("CTRL write of %08h with loaded 0 at its address phase had %0d wait states, not 1",
                         ahb_data.wdata, ahb_judge_waits));
        end
        if (ahb_data_judged && ahb_hresp !== judged_error()) begin
          fail($sformatf("CTRL write of %08h size %0d with loaded %0d in its wait state: %s, expected %s",
                         ahb_data.wdata, ahb_data.size, ahb_judge_loaded, ahb_hresp ? "ERROR" : "OKAY",
                         judged_error() ? "ERROR" : "OKAY"));
        end

        // Set the flags of an OKAY table write
        if (ahb_hresp === 1'b0 && ahb_data.write && ahb_data.addr >= TABLE_BASE && ahb_data.addr < 8'h40) begin
          for (int i = 0; i < size_bytes(ahb_data.size); i++) begin
            entry = int'(ahb_data.addr) - int'(TABLE_BASE) + i;
            loaded_next[entry] = 1'b1;
          end
        end

        // Note a clearing write
        if (ahb_hresp === 1'b0 && ahb_data.write && ahb_data.addr == STATUS && ahb_data.size <= 2
            && ahb_hwdata[3] === 1'b1) begin
          error_clear_coming = 1'b1;
        end
        ahb_result[ahb_data.id] = ahb_hresp;
        ahb_read_data[ahb_data.id] = ahb_hrdata;
        ahb_loaded_seen[ahb_data.id] = &loaded_flags;
        ahb_error_seen[ahb_data.id] = error_flag;
        ahb_trace[ahb_data.id] = {ahb_data_trace, ahb_hresp ? "E" : "o"};
        ahb_end_time[ahb_data.id] = $realtime + hclk_period_ns / 2.0;
        ahb_done[ahb_data.id] = 1'b1;
        ahb_last_done = ahb_data.id;
        ahb_data_valid = 1'b0;
      end else if (ahb_data_stalled && ahb_hresp === 1'b0 && ahb_data_waits == 0) begin
        ahb_stall_waits++;
        ahb_judge_loaded = &loaded_flags;
        ahb_data_trace = {ahb_data_trace, "w"};
        if (ahb_stall_waits > 4) begin
          fail($sformatf("transfer at %02h taken during the AHB reset stalled for %0d cycles",
                         ahb_data.addr, ahb_stall_waits));
        end
      end else if (ahb_data_judged && ahb_hresp === 1'b0 && ahb_data_waits == 0 && ahb_judge_waits == 0) begin
        ahb_judge_waits++;
        ahb_judge_loaded = &loaded_flags;
        ahb_data_trace = {ahb_data_trace, "w"};
      end else begin
        ahb_data_waits++;
        ahb_data_trace = {ahb_data_trace, "e"};
        if (ahb_hresp !== 1'b1 || ahb_data_waits > 1) begin
          fail($sformatf("wait state %0d at %02h with hresp %b; only the first ERROR cycle may wait",
                         ahb_data_waits, ahb_data.addr, ahb_hresp));
        end
      end
    end

    // The AHB reset clears every flag at each edge where it acts, also where a table write completes
    if (ahb_in_reset()) begin
      loaded_next = '0;
    end
    if (other_data_valid) begin
      if (other_waits_left == 0) begin
        ahb_done[other_data.id] = 1'b1;
        ahb_result[other_data.id] = 1'b0;
        other_data_valid = 1'b0;
      end else begin
        other_waits_left--;
      end
    end

    // Present the next address phase
    if (!ahb_address_valid && ahb_pending.size() != 0) begin
      ahb_address = ahb_pending.pop_front();
      ahb_address_valid = 1'b1;
    end
    if (ahb_address_valid) begin
      ahb_hsel = ahb_address.sel;
      ahb_htrans = ahb_address.trans;
      ahb_haddr = ahb_address.addr;
      ahb_hsize = ahb_address.size;
      ahb_hwrite = ahb_address.write;
    end else begin
      ahb_hsel = random_percent(50);
      ahb_htrans = 2'b00;
      ahb_haddr = random32();
      ahb_hsize = 3'(random_range(0, 2));
      ahb_hwrite = random_percent(50);
    end

    // The address is taken at the coming edge when HREADY is high
    if (ahb_address_valid && ready_now === 1'b1) begin
      ahb_address_valid = 1'b0;
      if (ahb_address.other) begin
        other_data = ahb_address;
        other_data_valid = 1'b1;
        other_waits_left = ahb_address.other_waits;
      end else if (ahb_address.sel && ahb_address.trans[1]) begin
        ahb_data = ahb_address;
        ahb_data_valid = 1'b1;
        ahb_data_waits = 0;
        ahb_stall_waits = 0;
        ahb_data_stalled = ahb_in_reset();
        if (ahb_data_stalled) begin
          total_stalled++;
        end

        // A byte, halfword or word write to CTRL byte 0 that finds loaded at 0 is judged in its data phase. An
        // oversized one gets ERROR without a wait state, as at any other address.
        ahb_data_judged = ahb_address.write && ahb_address.addr == CTRL && ahb_address.size <= 2 && !(&loaded_flags);
        ahb_judge_optional = 1'b0;
        ahb_judge_waits = 0;
        ahb_judge_loaded = &loaded_flags;
        ahb_data_trace = "";
        ahb_taken_cycle[ahb_address.id] = hcycle;
        ahb_held[ahb_address.id] = ahb_data_stalled;
      end else begin
        ahb_result[ahb_address.id] = 1'b0;
        ahb_read_data[ahb_address.id] = '0;
        ahb_done[ahb_address.id] = 1'b1;
      end
    end
  end

  // ahb_hreadyout comes from a flop, so it moves only at hclk edges
  realtime last_hclk_rise = 0.0;
  realtime ahb_ready_changes [$];

  always @(posedge hclk) begin
    last_hclk_rise = $realtime;
  end

  always @(posedge ahb_hreadyout or negedge ahb_hreadyout) begin
    ahb_ready_changes.push_back($realtime);
  end

  always @(negedge hclk) begin
    if (ahb_reset_edges >= 3) begin
      foreach (ahb_ready_changes[i]) begin
        if (ahb_ready_changes[i] != last_hclk_rise) begin
          fail($sformatf("ahb_hreadyout changed at %0t, not at an hclk rising edge", ahb_ready_changes[i]));
        end
      end
    end
    ahb_ready_changes.delete();
  end

  // AHB helpers

  function automatic int size_bytes(int size);
    return 1 << size;
  endfunction

  // Put a right-aligned value on its byte lanes, the other lanes carry noise
  function automatic logic [31:0] place_lanes(logic [7:0] addr, int size, logic [31:0] value);
    logic [31:0] data;
    int lane;
    data = random32();
    if (size <= 2) begin
      lane = (size == 2) ? 0 : int'(addr[1:0]);
      for (int i = 0; i < size_bytes(size); i++) begin
        data[8*(lane + i) +: 8] = value[8*i +: 8];
      end
    end
    return data;
  endfunction

  function automatic logic [31:0] take_lanes(logic [7:0] addr, int size, logic [31:0] data);
    logic [31:0] value;
    int lane;
    value = '0;
    if (size > 2) begin
      return value;
    end
    lane = (size == 2) ? 0 : int'(addr[1:0]);
    for (int i = 0; i < size_bytes(size); i++) begin
      value[8*i +: 8] = data[8*(lane + i) +: 8];
    end
    return value;
  endfunction

  function automatic int queue_transfer(bit write, logic [7:0] addr, int size, logic [31:0] value,
                                        logic [1:0] trans = 2'b10, bit sel = 1'b1);
    ahb_transfer_t transfer;
    transfer = '0;
    transfer.sel = sel;
    transfer.trans = trans;
    transfer.addr = addr;
    transfer.size = 3'(size);
    transfer.write = write;
    transfer.wdata = write ? place_lanes(addr, size, value) : random32();
    transfer.id = ahb_next_id;
    ahb_next_id++;
    total_ahb++;
    ahb_pending.push_back(transfer);
    return transfer.id;
  endfunction

  // Another slave's transfer, its data phase holds HREADY low for some cycles
  function automatic int queue_other(int waits, logic [31:0] noise);
    ahb_transfer_t transfer;
    transfer = '0;
    transfer.other = 1'b1;
    transfer.other_waits = 8'(waits);
    transfer.sel = 1'b0;
    transfer.trans = 2'b10;
    transfer.addr = random32();
    transfer.write = 1'b1;
    transfer.wdata = noise;
    transfer.id = ahb_next_id;
    ahb_next_id++;
    ahb_pending.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic wait_transfer(int id);
    int count;
    count = 0;
    while (!ahb_done.exists(id)) begin
      @(negedge hclk);
      count++;
      if (count > 200) begin
        fail($sformatf("AHB transfer %0d never completed", id));
      end
    end
  endtask

  function automatic bit expected_error(logic [7:0] addr, int size, bit write);
    if (size > 2) begin
      return 1'b1;
    end
    if ((int'(addr) % size_bytes(size)) != 0) begin
      return 1'b1;
    end
    if (addr < 8'h08) begin
      return 1'b0;
    end
    if (addr >= 8'h10 && addr < 8'h40) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Apply a completed OKAY write to the shadow
  task automatic shadow_write(logic [7:0] addr, int size, logic [31:0] value);
    int byte_addr;
    bit new_enable;
    for (int i = 0; i < size_bytes(size); i++) begin
      byte_addr = int'(addr) + i;
      if (byte_addr == 0) begin
        new_enable = value[8*i];
        if (shadow_enable && !new_enable) begin
          arm_stream_end();
        end
        if (!shadow_enable && new_enable) begin
          for (int entry = 0; entry < 48; entry++) begin
            if (!shadow_written[entry]) begin
              fail($sformatf("enable written before table byte %02h was written", entry + 16));
            end
          end
          snapshot_tables();
          stream_floor = stream_number;
          if (core_known_idle) begin
            ready_blocked_until = cycle + COPY_CYCLES;
          end
        end
        if (new_enable) begin
          core_known_idle = 1'b0;
        end
        shadow_enable = new_enable;
      end else if (byte_addr >= 16 && byte_addr < 64) begin
        shadow_table[byte_addr - 16] = byte'(value[8*i +: 8]);
        shadow_written[byte_addr - 16] = 1'b1;
      end
    end
  endtask

  // Loaded bit and error flag that the slave held in the data phase of the read under check
  bit read_loaded = 1'b0;
  logic read_error = 1'b0;

  // Compare an OKAY read with the shadow; STATUS is checked by its rules
  task automatic check_read(logic [7:0] addr, int size, logic [31:0] value);
    int byte_addr;
    logic [7:0] got;
    logic [7:0] want;
    for (int i = 0; i < size_bytes(size); i++) begin
      byte_addr = int'(addr) + i;
      got = value[8*i +: 8];
      if (byte_addr == 0) begin
        want = {7'b0, shadow_enable};
      end else if (byte_addr < 4) begin
        want = 8'h00;
      end else if (byte_addr == 4) begin
        if (got[2] !== read_loaded) begin
          fail($sformatf("STATUS.loaded read %b, but the flags say %b", got[2], read_loaded));
        end
        if (got[3] !== read_error) begin
          fail($sformatf("STATUS.error read %b, but the flag model says %b", got[3], read_error));
        end
        continue;
      end else if (byte_addr < 8) begin
        continue;
      end else if (!shadow_written[byte_addr - 16]) begin
        fail($sformatf("table byte %02h read before it was written", byte_addr));
      end else begin
        want = shadow_table[byte_addr - 16];
      end
      if (got !== want) begin
        fail($sformatf("read of byte %02h gave %02h, expected %02h", byte_addr, got, want));
      end
    end
  endtask

  task automatic check_status(logic [31:0] status);
    if (status[31:12] !== '0 || status[7:4] !== '0) begin
      fail($sformatf("STATUS reserved bits set: %08h", status));
    end
    if (status[11:8] !== 4'(UNITS)) begin
      fail($sformatf("STATUS reports %0d units, the package has %0d", status[11:8], UNITS));
    end
    if ($isunknown(status[3:0])) begin
      fail($sformatf("STATUS idle/running/loaded/error unknown: %08h", status));
    end
    if (shadow_enable && !status[2]) begin
      fail("STATUS.loaded is 0 while CTRL.enable is 1");
    end
    if (status[0]) begin
      if (shadow_enable) begin
        fail("STATUS.idle is 1 while CTRL.enable is 1");
      end
      if (status[1]) begin
        fail("STATUS.idle and STATUS.running both 1");
      end
      if (expected_beats.size() != 0) begin
        fail($sformatf("STATUS.idle is 1 with %0d decision beats of complete blocks still to come out",
                       expected_beats.size()));
      end
      core_known_idle = 1'b1;
    end
  endtask

  task automatic ahb_write(logic [7:0] addr, int size, logic [31:0] value, int expect_response = OKAY,
                           logic [1:0] trans = 2'b10);
    int id;
    id = queue_transfer(1'b1, addr, size, value, trans);
    wait_transfer(id);
    if (trans[1]) begin
      finish_write(id, addr, size, value, expect_response);
    end else if (ahb_result[id]) begin
      fail($sformatf("IDLE or BUSY transfer to %02h got ERROR", addr));
    end
  endtask

  task automatic finish_write(int id, logic [7:0] addr, int size, logic [31:0] value, int expect_response);
    bit response;
    response = ahb_result[id];
    if (expect_response != ANY && response != (expect_response == ERROR)) begin
      fail($sformatf("write of %08h to %02h size %0d: %s, expected %s", value, addr, size,
                     response ? "ERROR" : "OKAY", expect_response == ERROR ? "ERROR" : "OKAY"));
    end
    if (!response) begin
      shadow_write(addr, size, value);
    end
  endtask

  task automatic ahb_read(logic [7:0] addr, int size, output logic [31:0] value,
                          input int expect_response = OKAY);
    int id;
    id = queue_transfer(1'b0, addr, size, '0);
    wait_transfer(id);
    finish_read(id, addr, size, value, expect_response);
  endtask

  task automatic finish_read(int id, logic [7:0] addr, int size, output logic [31:0] value,
                             input int expect_response);
    bit response;
    response = ahb_result[id];
    value = take_lanes(addr, size, ahb_read_data[id]);
    if (expect_response != ANY && response != (expect_response == ERROR)) begin
      fail($sformatf("read of %02h size %0d: %s, expected %s", addr, size,
                     response ? "ERROR" : "OKAY", expect_response == ERROR ? "ERROR" : "OKAY"));
    end
    if (!response) begin
      if ($isunknown(value)) begin
        fail($sformatf("read of %02h size %0d returned unknown bits %08h", addr, size, value));
      end
      read_loaded = ahb_loaded_seen[id];
      read_error = ahb_error_seen[id];
      check_read(addr, size, value);
      if (addr == STATUS && size == 2) begin
        check_status(value);
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS, 2, status);
  endtask

  // Tables

  task automatic make_tables(int style, output byte entries [48]);
    byte value;
    bit seen [256];
    int level [4];
    int swap;
    case (style)
      STYLE_DISTINCT: begin
        // Expected levels spread over the range, feedback entries distinct and nonzero
        for (int i = 0; i < 16; i++) begin
          entries[i] = byte'(random_range(-90, 90));
        end
        for (int t = 1; t < 3; t++) begin
          for (int i = 0; i < 256; i++) begin
            seen[i] = 1'b0;
          end
          seen[128] = 1'b1;
          for (int i = 0; i < 16; i++) begin
            do begin
              value = byte'(random_range(-30, 30));
            end while (seen[int'(value) + 128]);
            seen[int'(value) + 128] = 1'b1;
            entries[16*t + i] = value;
          end
        end
      end
      STYLE_EQUAL: begin
        for (int t = 0; t < 3; t++) begin
          value = byte'(random_range(-60, 60));
          for (int i = 0; i < 16; i++) begin
            entries[16*t + i] = value;
          end
        end
      end
      STYLE_EXTREME: begin
        for (int i = 0; i < 48; i++) begin
          entries[i] = random_percent(50) ? 8'sd127 : -8'sd128;
        end
      end
      STYLE_ZERO: begin
        for (int i = 0; i < 48; i++) begin
          entries[i] = 8'sd0;
        end
      end
      STYLE_SELF_LOOP: begin
        // Every branch but the self-loop saturates, so each survivor repeats its own state and the
        // decisions show the start state that traceback picked
        for (int i = 0; i < 48; i++) begin
          entries[i] = 8'sd0;
        end
        for (int i = 0; i < 4; i++) begin
          level[i] = i;
        end
        for (int i = 3; i > 0; i--) begin
          swap = random_range(0, i);
          value = byte'(level[i]);
          level[i] = level[swap];
          level[swap] = int'(value);
        end
        for (int state = 0; state < 4; state++) begin
          for (int previous = 0; previous < 4; previous++) begin
            entries[4 * state + previous] = state == previous ? byte'(level[state]) : 8'sd110;
          end
        end

        // Feedback entries seen only at steps 1 and 3 of a block give each state its own small offset, so the
        // final metrics can tie or differ by odd amounts; sums of absolute errors alone always share one parity
        for (int state = 0; state < 4; state++) begin
          entries[16 + 4 * state] = byte'(random_range(-2, 2));
          entries[32 + 4 * state] = byte'(random_range(-2, 2));
        end
      end
      default: begin
        for (int i = 0; i < 48; i++) begin
          entries[i] = byte'(random32());
        end
      end
    endcase
  endtask

  // Write all 48 entries, as words or in a random mix of sizes
  task automatic write_tables(byte entries [48], bit mixed_sizes, int expect_response = OKAY);
    logic [31:0] word;
    int size;
    for (int w = 0; w < 12; w++) begin
      for (int i = 0; i < 4; i++) begin
        word[8*i +: 8] = entries[4*w + i];
      end
      size = mixed_sizes ? random_range(0, 2) : 2;
      for (int part = 0; part < 4 / size_bytes(size); part++) begin
        ahb_write(8'(TABLE_BASE + 4*w + part * size_bytes(size)), size,
                  word >> (8 * part * size_bytes(size)), expect_response);
      end
    end
  endtask

  task automatic check_tables(bit mixed_sizes);
    logic [31:0] value;
    int size;
    for (int w = 0; w < 12; w++) begin
      size = mixed_sizes ? random_range(0, 2) : 2;
      for (int part = 0; part < 4 / size_bytes(size); part++) begin
        ahb_read(8'(TABLE_BASE + 4*w + part * size_bytes(size)), size, value);
      end
    end
  endtask

  task automatic program_tables(int style, bit mixed_sizes, bit renew = 1'b0);
    byte entries [48];
    make_tables(style, entries);
    if (renew) begin
      for (int i = 0; i < 48; i++) begin
        if (entries[i] == shadow_table[i]) begin
          entries[i] = entries[i] ^ 8'h5A;
        end
      end
    end
    write_tables(entries, mixed_sizes);
    check_tables(mixed_sizes);
    for (int i = 0; i < 48; i++) begin
      channel_table[i] = shadow_table[i];
    end
  endtask

  // Core control helpers

  task automatic enable_core();
    ahb_write(CTRL, 2, 32'h1);
  endtask

  task automatic disable_core();
    ahb_write(CTRL, 2, 32'h0);
  endtask

  task automatic wait_idle(int limit_cycles = 30000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.idle still 0 after %0d cycles", limit_cycles));
      end
    end while (!status[0]);
  endtask

  task automatic wait_running(int limit_cycles = 2000);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (status[0]) begin
        fail("STATUS.idle is 1 while waiting for the core to run");
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.running still 0 after %0d cycles", limit_cycles));
      end
    end while (!status[1]);
  endtask

  // Wait for blocks of a stream that began after the last enable or core reset
  task automatic wait_blocks(int count, int limit_cycles = 20000);
    longint start;
    start = cycle;
    while (stream_number <= stream_floor || stream_blocks_output < count) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("stream %0d: %0d of %0d blocks out after %0d cycles (%0d samples accepted)",
                       stream_number, stream_blocks_output, count, limit_cycles, stream_samples.size()));
      end
    end
  endtask

  // Disable, wait for the drain and check that exactly the complete blocks came out
  task automatic finish_stream(int quiet_cycles = 40);
    int samples;
    samples = stream_samples.size();
    disable_core();
    wait_idle();
    wait_cycles(quiet_cycles);
    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d beats of complete blocks never came out", expected_beats.size()));
    end
    progress($sformatf("stream %0d closed: %0d samples, %0d blocks out", stream_number,
                       stream_samples.size(), stream_blocks_output));
  endtask

  // Resets

  // Random point inside a clk cycle, away from the rising edge
  task automatic core_random_phase();
    @(posedge clk);
    #(0.02 + (period_ns - 0.04) * real'(random32() % 1000) / 1000.0);
  endtask

  task automatic ahb_random_phase();
    @(posedge hclk);
    #(0.05 + (hclk_period_ns - 0.1) * real'(random32() % 1000) / 1000.0);
  endtask

  // Assert rst_n anywhere in a cycle and hold it for the given number of edges
  task automatic assert_core_reset(int cycles = 4);
    core_random_phase();
    rst_n = 1'b0;
    release_core_reset(cycles);
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(0.02 + (period_ns - 0.04) * real'(random32() % 1000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_ahb_reset_begin(bit at_once = 1'b0);
    real offset;
    if (!at_once) begin
      ahb_random_phase();
    end

    // Stay clear of an hclk edge, where the bench's synchronizer model could sample differently
    offset = $realtime - hclk_phase_ns;
    offset = offset - hclk_period_ns * $floor(offset / hclk_period_ns);
    if (offset < 0.02 || offset > hclk_period_ns - 0.02) begin
      #0.05;
    end
    hresetn = 1'b0;
    shadow_enable = 1'b0;
    core_known_idle = 1'b0;
    arm_stream_end();
  endtask

  // Deassert just after an hclk edge, as a flop would
  task automatic assert_ahb_reset_end(int cycles = 4);
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  endtask

  task automatic assert_ahb_reset(int cycles = 4);
    assert_ahb_reset_begin();
    assert_ahb_reset_end(cycles);
  endtask

  // Both resets, the second asserted while the first is still low
  task automatic assert_both_resets();
    bit core_first;
    int core_cycles;
    int ahb_cycles;
    core_first = random_percent(50);
    core_cycles = random_percent(50) ? 4 : random_range(5, 12);
    ahb_cycles = random_percent(50) ? 4 : random_range(5, 8);
    fork
      begin
        if (!core_first) begin
          wait (hresetn === 1'b0);
          #(real'(random_range(0, 8000)) / 1000.0);
        end
        assert_core_reset(core_cycles);
      end
      begin
        if (core_first) begin
          wait (rst_n === 1'b0);
          #(real'(random_range(0, 3000)) / 1000.0);
        end
        assert_ahb_reset_begin(core_first);
        assert_ahb_reset_end(ahb_cycles);
      end
    join
  endtask

  task automatic apply_reset(int kind);
    case (kind)
      RESET_CORE: assert_core_reset();
      RESET_AHB: assert_ahb_reset();
      default: assert_both_resets();
    endcase
  endtask

  // Power-on: both resets from time zero
  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    for (int i = 0; i < 48; i++) begin
      shadow_written[i] = 1'b0;
    end
    repeat (6) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    core_random_phase();
    rst_n = 1'b1;
    wait_cycles(4);
    wait_hclk(3);
  endtask

  task automatic wait_core_reset_over();
    while (rst_n !== 1'b1 || core_in_reset()) begin
      @(negedge clk);
    end
  endtask

  // Tests

  // Rate over whole unit periods, from the first beat of one block to that of a later block
  task automatic measure_rate(int first, int last, string label);
    longint span;
    real rate;
    span = stream_block_cycle[last] - stream_block_cycle[first];
    rate = real'((last - first) * 96) / real'(span) / real'(UNITS);
    progress($sformatf("%s: blocks %0d to %0d started %0d cycles apart, %0.4f symbols per cycle per unit",
                       label, first, last, span, rate));
    if (rate < 0.75) begin
      fail($sformatf("%s: sustained rate %0.4f symbols per cycle per unit, below 0.75", label, rate));
    end
  endtask

  task automatic test_workload();
    int first;
    int last;
    longint span;
    real rate;

    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    channel_noise = 10;
    source_mode = SOURCE_CONTINUOUS;
    enable_core();
    progress("enabled, continuous input");

    // Two blocks per unit of warm-up, then four measured
    first = 2 * UNITS;
    last = 6 * UNITS;
    wait_blocks(last + 1);
    span = stream_block_cycle[last] - stream_block_cycle[first];
    rate = real'((last - first) * 96) / real'(span) / real'(UNITS);
    progress($sformatf("blocks %0d to %0d started %0d cycles apart", first, last, span));
    $display("FIGURE symbols_per_cycle_per_unit %0.4f", rate);
    $display("FIGURE steady_start_ns %0.1f", real'(stream_block_cycle[first]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(stream_block_cycle[last]) * period_ns);
    if (rate < 0.75) begin
      fail($sformatf("sustained rate %0.4f symbols per cycle per unit, below 0.75", rate));
    end

    // Keep going until the input banks fill and ready throttles the source
    throttled_cycles = 0;
    while (throttled_cycles < 200) begin
      wait_cycles(16);
      if (stream_samples.size() > 20000) begin
        fail("west_in_ready never throttled a continuous source");
      end
    end
    progress($sformatf("input throttled after %0d samples", stream_samples.size()));
    first = stream_blocks_output + UNITS;
    wait_blocks(first + 4 * UNITS + 1);
    measure_rate(first, first + 4 * UNITS, "throttled");
    finish_stream();
  endtask

  task automatic test_random();
    int styles [11] = '{STYLE_DISTINCT, STYLE_EQUAL, STYLE_EXTREME, STYLE_RANDOM, STYLE_DISTINCT,
                        STYLE_SELF_LOOP, STYLE_SELF_LOOP, STYLE_SELF_LOOP, STYLE_SELF_LOOP, STYLE_SELF_LOOP,
                        STYLE_SELF_LOOP};
    int generators [11] = '{GEN_CHANNEL, GEN_UNIFORM, GEN_EXTREME, GEN_UNIFORM, GEN_CHANNEL, GEN_TWO_LEVEL,
                            GEN_TWO_LEVEL, GEN_TWO_LEVEL, GEN_TWO_LEVEL, GEN_TWO_LEVEL, GEN_TWO_LEVEL};
    int modes [11] = '{SOURCE_RANDOM, SOURCE_RANDOM, SOURCE_BURSTY, SOURCE_RANDOM, SOURCE_BURSTY, SOURCE_RANDOM,
                       SOURCE_RANDOM, SOURCE_CONTINUOUS, SOURCE_CONTINUOUS, SOURCE_CONTINUOUS, SOURCE_CONTINUOUS};
    int targets [11];
    logic [31:0] value;
    targets = '{3 * UNITS, 2, UNITS, 2, UNITS, 4 * UNITS, 4 * UNITS, UNITS, UNITS, UNITS, UNITS};

    for (int round = 0; round < 11; round++) begin
      // Self-loop levels 0 to 3 against -6 and 10 average a metric of 8, so the final metrics sit near 1024.
      // From round 7 the two levels alternate: every state then sums to exactly 1024 and only the offsets
      // of the first steps set the order, the same in every block of the stream.
      two_level_low = round == 6 ? -7 : -6;
      two_level_high = round == 6 ? 9 : 10;
      two_level_middle_percent = round == 6 ? 12 : 0;
      two_level_alternate = round >= 7;
      program_tables(styles[round], 1'b1);
      generator = generators[round];
      channel_noise = random_range(2, 40);
      source_mode = modes[round];
      source_valid_percent = round == 3 ? random_range(10, 30) : random_range(60, 95);
      source_hold_percent = random_range(0, 100);
      enable_core();
      progress($sformatf("round %0d: table style %0d, generator %0d, source %0d, valid %0d%%", round,
                         styles[round], generator, source_mode, source_valid_percent));

      // Table writes are refused while busy, reads are served
      wait_cycles(random_range(10, 200));
      ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
      ahb_read(8'(TABLE_BASE + random_range(0, 47)), 0, value);

      wait_blocks(targets[round]);
      wait_cycles(random_range(0, 150));
      finish_stream();
    end

    // Blocks complete a fixed number of cycles apart, which sets how the two traceback engines and the
    // output buffer meet; each seed takes a third of the spacings from 16 to 48 cycles
    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_PACED;
    pace_beats = 0;
    pace_cycles = 0;
    source_pace = 16 + seed % 3;
    enable_core();
    wait_blocks(1);
    for (int spacing = 16 + seed % 3; spacing <= 48; spacing += 3) begin
      source_pace = spacing;
      progress($sformatf("blocks paced %0d cycles apart", spacing));
      wait_blocks(stream_blocks_output + UNITS);
    end
    finish_stream();
  endtask

  // Core reset alone in mid-traffic, then in the copy and in the drain
  task automatic test_resets();
    logic [31:0] value;
    int id;

    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_CONTINUOUS;
    enable_core();
    wait_running();
    wait_blocks(UNITS);
    wait_cycles(random_range(0, 127));

    // Set the error flag
    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);

    // Mid-traffic, valid held high
    progress("core reset in mid-traffic");
    assert_core_reset();
    wait_core_reset_over();

    // First cycle after the reset: an AHB access and a west beat
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait_transfer(id);
    finish_write(id, CTRL, 2, 32'h1, OKAY);
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 after a core reset with enable set");
    end
    if (!value[3]) begin
      fail("STATUS.error cleared by a core reset");
    end
    wait_blocks(UNITS + 1);
    progress("new stream after the core reset is bit-exact");

    // During the table copy
    progress("core reset during the table copy");
    assert_core_reset();
    wait_core_reset_over();
    wait_cycles(random_range(5, 40));
    assert_core_reset();
    wait_core_reset_over();
    ahb_write(CTRL, 2, 32'h1);
    wait_blocks(UNITS);

    // Random valid, random reset length
    source_mode = SOURCE_RANDOM;
    source_valid_percent = 70;
    wait_cycles(random_range(0, 300));
    progress("core reset with random valid");
    assert_core_reset(random_range(4, 9));
    wait_core_reset_over();
    wait_blocks(2);

    // During the drain
    progress("core reset during the drain");
    source_mode = SOURCE_CONTINUOUS;
    wait_cycles(random_range(100, 300));
    disable_core();
    wait_cycles(random_range(20, 60));
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 early in a drain");
    end
    assert_core_reset();
    wait_core_reset_over();
    wait_idle(200);

    // Recovery after the drain was cut short
    progress("new stream after the drain reset");
    program_tables(STYLE_RANDOM, 1'b0);
    enable_core();
    wait_blocks(UNITS + 1);
    finish_stream();
  endtask

  // AHB reset alone in mid-traffic, and an access right after it
  task automatic test_ahb_reset();
    logic [31:0] value;
    int id;

    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_CONTINUOUS;
    enable_core();
    wait_blocks(UNITS);
    wait_cycles(random_range(0, 127));

    // Set the error flag while busy
    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
    expect_error(1'b1, "table write refused while running");

    // Mid-traffic: the core drains as after a disable
    progress("AHB reset in mid-traffic");
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    if (expected_beats.size() == 0) begin
      fail("no complete block in flight at the AHB reset, the drain is not exercised");
    end

    // Read CTRL in the first cycle after hresetn rises, then check that the tables kept their values
    id = queue_transfer(1'b0, CTRL, 2, '0);
    wait_transfer(id);
    finish_read(id, CTRL, 2, value, OKAY);
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 while the core drains after the AHB reset");
    end
    if (value[3]) begin
      fail("STATUS.error is 1 after an AHB reset in mid-traffic");
    end
    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
    read_status(value);
    if (value[0] || value[2]) begin
      fail($sformatf("STATUS %08h while the core drains after the AHB reset, expected idle 0 and loaded 0", value));
    end
    check_tables(1'b0);

    // An enable in the drain is refused, because the reset cleared the loaded flags and the busy tables can't be
    // written again until the drain is over
    ahb_write(CTRL, 0, 32'h1, ERROR);
    ahb_read(CTRL, 2, value);
    progress("enable refused during the drain");
    wait_idle();
    program_tables(STYLE_DISTINCT, 1'b0, 1'b1);
    enable_core();
    wait_running();
    wait_blocks(UNITS);
    finish_stream();

    // Idle core: write CTRL in the first cycle after hresetn rises; the reset has cleared loaded
    progress("AHB reset while idle, enable written in the first cycle after it");
    program_tables(STYLE_DISTINCT, 1'b1);
    clear_error();
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait_transfer(id);
    finish_write(id, CTRL, 2, 32'h1, ERROR);
    expect_error(1'b1, "enable held by the AHB reset and refused after it");
    ahb_read(CTRL, 2, value);
    check_tables(1'b1);
    program_tables(STYLE_DISTINCT, 1'b1, 1'b1);
    enable_core();
    wait_running();
    wait_blocks(2);

    // During the table copy of a new stream
    finish_stream();
    program_tables(STYLE_RANDOM, 1'b0);
    enable_core();
    wait_hclk(random_range(0, 14));
    progress("AHB reset during the table copy");
    assert_ahb_reset();
    wait_idle(2000);
    check_tables(1'b0);

    // During the drain
    program_tables(STYLE_DISTINCT, 1'b0);
    enable_core();
    wait_blocks(2);
    disable_core();
    wait_cycles(random_range(10, 80));
    set_error();
    progress("AHB reset during the drain");
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    id = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(id);
    finish_read(id, STATUS, 2, value, OKAY);
    if (value[3]) begin
      fail("STATUS.error is 1 in the first read after an AHB reset in the drain");
    end
    wait_idle();
    wait_cycles(40);
    if (expected_beats.size() != 0) begin
      fail("complete blocks lost in a drain cut by an AHB reset");
    end

    // Meet the reset with the flag
    refused_enable_meets_reset();
    held_then_next();

    // Every hclk cycle of the table copy
    copy_sweep(1'b0);
  endtask

  // Step off the rising edges of both clocks, where the bench's synchronizer models could sample differently
  task automatic step_clear_of_edges();
    real offset;
    offset = $realtime - hclk_phase_ns;
    offset = offset - hclk_period_ns * $floor(offset / hclk_period_ns);
    while (offset < 0.02 || offset > hclk_period_ns - 0.02 || $realtime - last_clk_rise < 0.02
           || last_clk_rise + period_ns - $realtime < 0.02) begin
      #0.05;
      offset = $realtime - hclk_phase_ns;
      offset = offset - hclk_period_ns * $floor(offset / hclk_period_ns);
    end
  endtask

  // Enable, then hresetn of minimum length from hclk cycle `point` after the edge that completes the enable
  // write (cycle -1 ends at that edge), with rst_n of minimum length from the same instant when asked.
  // A request that drops more than two cycles before west_in_ready rose in the unreset stream drops in the copy,
  // because the synchronizer phase moves that rise by less than one cycle.
  task automatic copy_sweep_point(bit both, int point, real ready_cycles, output int samples);
    int id;
    int beats_before;
    realtime write_edge;
    real drop_cycles;
    logic [31:0] value;

    beats_before = total_beats_in;
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait (ahb_last_done == id);
    write_edge = $realtime + hclk_period_ns / 2.0;
    finish_write(id, CTRL, 2, 32'h1, OKAY);
    cut_stream_guard = 1'b1;

    // Place the reset in its hclk cycle, leaving room for the step off a clk edge
    if (point < 0) begin
      #(0.05 + (hclk_period_ns / 2.0 - 0.3) * real'(random32() % 1000) / 1000.0);
    end else begin
      repeat (point + 1) @(posedge hclk);
      #(0.05 + (hclk_period_ns - 0.3) * real'(random32() % 1000) / 1000.0);
    end
    step_clear_of_edges();
    assert_ahb_reset_begin(1'b1);
    if (both) begin
      rst_n = 1'b0;
    end
    fork
      assert_ahb_reset_end();
      if (both) begin
        release_core_reset(4);
      end
    join
    wait_core_reset_over();
    if (request_drop_time <= write_edge) begin
      fail("the AHB reset of the sweep never acted");
    end

    // Check that CTRL reads 0 and that the core goes idle with nothing of the cut stream out
    ahb_read(CTRL, 2, value);
    wait_idle(2000);
    wait_cycles(20);
    ahb_write(CTRL, 2, 32'h1, ERROR);
    samples = 6 * (total_beats_in - beats_before);
    drop_cycles = (request_drop_time - write_edge) / period_ns;
    if (drop_cycles < ready_cycles - 2.0 && samples > 18) begin
      fail($sformatf("%0d samples taken after a reset that dropped the request in the copy (%0.1f cycles in)",
                     samples, drop_cycles));
    end
    cut_stream_guard = 1'b0;
    progress($sformatf("%s reset in hclk cycle %0d: request dropped %0.1f clk cycles after the enable, %0d samples",
                       both ? "both" : "AHB", point, drop_cycles, samples));

    // Check the kept entries, then reload them with new values and run a full stream
    check_tables(1'b0);
    program_tables(STYLE_RANDOM, 1'b0, 1'b1);
    enable_core();
    wait_blocks(UNITS);
    finish_stream();
    swept_points++;
  endtask

  // Sweep the reset over every hclk cycle from the enable write to the one after west_in_ready rises
  task automatic copy_sweep(bit both);
    int id;
    int last;
    int samples;
    int most_samples;
    int points_before;
    realtime write_edge;
    realtime ready_time;
    real ready_cycles;

    // Find the hclk cycle in which west_in_ready rises without a reset
    program_tables(STYLE_RANDOM, 1'b0);
    generator = GEN_UNIFORM;
    source_mode = SOURCE_CONTINUOUS;
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait (ahb_last_done == id);
    write_edge = $realtime + hclk_period_ns / 2.0;
    finish_write(id, CTRL, 2, 32'h1, OKAY);
    while (west_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    ready_time = last_clk_rise;
    ready_cycles = (ready_time - write_edge) / period_ns;
    last = int'($floor((ready_time - write_edge) / hclk_period_ns));
    progress($sformatf("west_in_ready rose %0.1f clk cycles after the enable write, in hclk cycle %0d",
                       ready_cycles, last));
    wait_blocks(UNITS);
    finish_stream();

    most_samples = 0;
    points_before = swept_points;
    for (int point = -1; point <= last + 1; point++) begin
      copy_sweep_point(both, point, ready_cycles, samples);
      if (samples > most_samples) begin
        most_samples = samples;
      end
    end
    progress($sformatf("swept %0d points with %s, hclk cycles -1 to %0d of the enable, at most %0d samples taken",
                       swept_points - points_before, both ? "both resets" : "hresetn alone", last + 1, most_samples));
  endtask

  // One scenario of the reset sweep: enable or disable, a reset some cycles later, recovery
  task automatic reset_scenario(int kind, bit in_drain, int delay_hclk);
    logic [31:0] value;

    program_tables(STYLE_RANDOM, 1'b0);
    enable_core();
    if (in_drain) begin
      wait_blocks(1);
      disable_core();
    end
    wait_hclk(delay_hclk);
    #(real'(random_range(0, 3999)) / 1000.0);
    apply_reset(kind);
    wait_core_reset_over();
    wait_hclk(3);

    // After an AHB reset the core drains; after a core reset it runs again if still enabled
    if (shadow_enable) begin
      wait_running();
      wait_blocks(1);
      finish_stream();
    end else begin
      wait_idle();
    end
    ahb_read(CTRL, 2, value);
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    int kind;

    // Random start: traffic and register activity, then both resets at a random point
    for (int round = 0; round < 2; round++) begin
      program_tables(STYLE_RANDOM, 1'b1);
      generator = GEN_UNIFORM;
      source_mode = SOURCE_RANDOM;
      source_valid_percent = random_range(50, 100);
      enable_core();
      wait_cycles(random_range(20, 900));
      if (random_percent(50)) begin
        disable_core();
        wait_cycles(random_range(0, 100));
      end
      progress($sformatf("both resets from a random point (round %0d)", round));
      assert_both_resets();
      wait_core_reset_over();
      wait_hclk(3);
      ahb_read(CTRL, 2, value);
      check_tables(1'b0);
      wait_idle(200);
    end

    // A reset in every cycle of the enable and disable handshakes
    for (int delay = 0; delay < 16; delay++) begin
      kind = (delay + random_range(0, 2)) % 3;
      progress($sformatf("reset kind %0d, %0d hclk cycles after enable", kind, delay));
      reset_scenario(kind, 1'b0, delay);
    end
    for (int delay = 0; delay < 6; delay++) begin
      kind = (delay + random_range(0, 2)) % 3;
      progress($sformatf("reset kind %0d, %0d hclk cycles after disable", kind, delay));
      reset_scenario(kind, 1'b1, delay);
    end

    // Each phase with both resets: copy, run, drain
    progress("both resets in the copy, the run and the drain");
    reset_scenario(RESET_BOTH, 1'b0, 6);
    reset_scenario(RESET_BOTH, 1'b0, 60);
    reset_scenario(RESET_BOTH, 1'b1, 12);

    // Both resets in every hclk cycle of the table copy
    copy_sweep(1'b1);

    // Clean stream to finish
    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    enable_core();
    wait_blocks(UNITS + 1);
    finish_stream();
  endtask

  // Disable so that the beat completing a block arrives around the start of the drain
  task automatic drain_edge(int delay);
    int id;
    program_tables(STYLE_RANDOM, 1'b0);
    source_mode = SOURCE_COUNTED;
    source_beats_left = 21;
    enable_core();
    while (source_beats_left != 0) begin
      @(negedge clk);
    end
    wait_cycles(random_range(4, 40));
    id = queue_transfer(1'b1, CTRL, 2, 32'h0);
    wait_transfer(id);
    wait_cycles(delay);
    source_beats_left = 1;
    finish_write(id, CTRL, 2, 32'h0, OKAY);
    wait_idle();
    progress($sformatf("drain with the last beat offered %0d cycles after the disable: %0d samples taken",
                       delay, stream_samples.size()));
    source_beats_left = 0;
    wait_cycles(40);
    if (expected_beats.size() != 0) begin
      fail("a block completed just before the drain never came out");
    end
  endtask

  task automatic test_enable();
    logic [31:0] value;
    longint high_before;
    int ids [4];
    byte saved_tables [48];

    // Disable mid-stream, then a new stream with warm-up
    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_RANDOM;
    source_valid_percent = 85;
    enable_core();
    wait_blocks(UNITS);
    wait_cycles(random_range(0, 100));
    progress("disable mid-stream");
    finish_stream();
    progress("re-enable");
    enable_core();
    wait_blocks(UNITS);
    finish_stream();

    // Enable set, cleared and a table write in consecutive transfers
    progress("enable, disable and a table write back to back");
    for (int i = 0; i < 48; i++) begin
      saved_tables[i] = shadow_table[i];
    end
    source_mode = SOURCE_CONTINUOUS;
    ids[0] = queue_transfer(1'b1, CTRL, 2, 32'h1);
    ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h0);
    ids[2] = queue_transfer(1'b1, 8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32());
    ids[3] = queue_transfer(1'b0, STATUS, 2, '0);
    high_before = ready_high_cycles;
    wait_transfer(ids[3]);
    finish_write(ids[0], CTRL, 2, 32'h1, OKAY);
    finish_write(ids[1], CTRL, 2, 32'h0, OKAY);
    if (!ahb_result[ids[2]]) begin
      fail("table write right after an enable pulse was accepted");
    end
    finish_read(ids[3], STATUS, 2, value, OKAY);
    if (value[0]) begin
      fail("STATUS.idle is 1 right after an enable pulse");
    end
    wait_idle(2000);

    // The request drops about 30 ns after the pulse, well inside the 53 ns copy, so the core abandons it
    if (ready_high_cycles != high_before) begin
      fail("west_in_ready rose after an enable pulse; the copy should have been abandoned");
    end
    check_tables(1'b0);
    for (int i = 0; i < 48; i++) begin
      if (shadow_table[i] !== saved_tables[i]) begin
        fail("table changed by a refused write");
      end
    end
    enable_core();
    wait_blocks(UNITS);
    finish_stream();

    // Enable then read STATUS in the next transfer
    ids[0] = queue_transfer(1'b1, CTRL, 2, 32'h1);
    ids[1] = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(ids[1]);
    finish_write(ids[0], CTRL, 2, 32'h1, OKAY);
    finish_read(ids[1], STATUS, 2, value, OKAY);
    if (value[0]) begin
      fail("STATUS.idle is 1 in the transfer after enable was set");
    end

    // Enable 0 then 1 during a drain
    wait_blocks(UNITS);
    wait_cycles(random_range(0, 60));
    progress("enable cleared and set again during the drain");
    disable_core();
    wait_cycles(random_range(5, 40));
    enable_core();
    ahb_read(CTRL, 2, value);
    wait_running(20000);
    wait_blocks(UNITS);

    // Short stream: fewer than 128 samples produce nothing
    finish_stream();
    source_mode = SOURCE_OFF;
    enable_core();
    wait_running();
    while (west_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    source_mode = SOURCE_CONTINUOUS;
    wait_cycles(random_range(1, 20));
    source_mode = SOURCE_OFF;
    progress($sformatf("short stream of %0d samples", stream_samples.size()));
    finish_stream();

    for (int delay = 0; delay < 12; delay++) begin
      drain_edge(delay);
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] addr;
    int size;
    int ids [4];

    progress("sizes and lanes");
    program_tables(STYLE_RANDOM, 1'b1);
    program_tables(STYLE_RANDOM, 1'b1);
    ahb_read(CTRL, 0, value);
    ahb_read(8'h01, 0, value);
    ahb_read(8'h02, 1, value);
    ahb_write(8'h01, 0, 32'hFF);
    ahb_write(8'h02, 1, 32'hFFFF);
    ahb_write(CTRL, 2, 32'hFFFF_FFFE);
    ahb_read(CTRL, 2, value);
    ahb_write(STATUS, 2, 32'hFFFF_FFFF);
    read_status(value);
    if (!value[0] || value[1]) begin
      fail($sformatf("STATUS %08h after writes that leave enable 0", value));
    end
    ahb_read(8'h05, 0, value);
    ahb_read(8'h06, 1, value);

    // Unmapped, misaligned and oversized accesses
    progress("unmapped, misaligned and oversized accesses");
    for (int a = 8'h08; a < 8'h10; a++) begin
      ahb_write(8'(a), 0, random32(), ERROR);
      ahb_read(8'(a), 0, value, ERROR);
    end
    for (int i = 0; i < 12; i++) begin
      addr = 8'(random_range(8'h40, 8'hFF));
      size = random_range(0, 2);
      addr = addr & ~8'(size_bytes(size) - 1);
      ahb_write(addr, size, random32(), ERROR);
      ahb_read(addr, size, value, ERROR);
    end
    ahb_read(8'hFC, 2, value, ERROR);
    for (int i = 0; i < 10; i++) begin
      addr = 8'(random_range(0, 8'h3F));
      size = random_range(1, 2);
      if (int'(addr) % size_bytes(size) == 0) begin
        addr = addr + 1;
      end
      ahb_write(addr, size, random32(), ERROR);
      ahb_read(addr, size, value, ERROR);
    end
    for (int s = 3; s < 8; s++) begin
      ahb_write(8'(TABLE_BASE + 16 * random_range(0, 2)), s, random32(), ERROR);
      ahb_read(CTRL, s, value, ERROR);
    end
    check_tables(1'b1);
    ahb_read(CTRL, 2, value);

    // Back-to-back errors and OKAYs
    ids[0] = queue_transfer(1'b1, 8'h08, 2, 32'h1);
    ids[1] = queue_transfer(1'b1, 8'h11, 2, 32'h1);
    ids[2] = queue_transfer(1'b1, TABLE_BASE, 0, 32'h5A);
    ids[3] = queue_transfer(1'b0, TABLE_BASE, 2, '0);
    wait_transfer(ids[3]);
    finish_write(ids[0], 8'h08, 2, 32'h1, ERROR);
    finish_write(ids[1], 8'h11, 2, 32'h1, ERROR);
    finish_write(ids[2], TABLE_BASE, 0, 32'h5A, OKAY);
    finish_read(ids[3], TABLE_BASE, 2, value, OKAY);

    // IDLE, BUSY and unselected transfers do nothing, SEQ is a transfer
    progress("transfer types and select");
    ahb_write(CTRL, 2, 32'h1, OKAY, 2'b00);
    ahb_write(CTRL, 2, 32'h1, OKAY, 2'b01);
    ids[0] = queue_transfer(1'b1, CTRL, 2, 32'h1, 2'b10, 1'b0);
    wait_transfer(ids[0]);
    ahb_write(8'h08, 2, 32'h1, OKAY, 2'b01);
    read_status(value);
    if (!value[0]) begin
      fail("STATUS.idle is 0 after transfers that must do nothing");
    end
    ahb_write(8'(TABLE_BASE + 8), 2, 32'hA5C3_0F96, OKAY, 2'b11);
    ahb_read(8'(TABLE_BASE + 8), 2, value);

    // A transfer held behind another slave's wait states, noise on HWDATA meanwhile
    progress("address phase behind another slave's wait states");
    ids[0] = queue_other(3, 32'hFFFF_FFFF);
    ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h0);
    ids[2] = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(ids[2]);
    finish_write(ids[1], CTRL, 2, 32'h0, OKAY);
    finish_read(ids[2], STATUS, 2, value, OKAY);
    if (!value[0]) begin
      fail("STATUS.idle is 0: the CTRL write behind wait states took the other slave's data");
    end
    ids[0] = queue_other(2, 32'h0);
    ids[1] = queue_transfer(1'b1, 8'(TABLE_BASE + 4), 2, 32'h1234_5678);
    ids[2] = queue_transfer(1'b0, 8'(TABLE_BASE + 4), 2, '0);
    wait_transfer(ids[2]);
    finish_write(ids[1], 8'(TABLE_BASE + 4), 2, 32'h1234_5678, OKAY);
    finish_read(ids[2], 8'(TABLE_BASE + 4), 2, value, OKAY);

    // Busy: every table write refused, reads served, in copy, run and drain
    progress("table writes while busy");
    program_tables(STYLE_DISTINCT, 1'b1);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_RANDOM;
    source_valid_percent = 80;
    enable_core();
    for (int i = 0; i < 6; i++) begin
      addr = 8'(TABLE_BASE + random_range(0, 47));
      size = random_range(0, 2);
      addr = addr & ~8'(size_bytes(size) - 1);
      ahb_write(addr, size, random32(), ERROR);
    end
    check_tables(1'b1);
    wait_blocks(UNITS);
    for (int i = 0; i < 4; i++) begin
      ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
    end
    disable_core();
    wait_cycles(10);
    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 early in a drain");
    end
    check_tables(1'b0);
    wait_idle();
    wait_cycles(40);
    if (expected_beats.size() != 0) begin
      fail("complete blocks lost after the disable");
    end
    program_tables(STYLE_DISTINCT, 1'b0);
    enable_core();
    wait_blocks(2);
    finish_stream();
  endtask

  // rst_n at any point of a clk cycle; ports must only move at clk edges
  task automatic test_reset_timing();
    logic [31:0] value;

    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_CONTINUOUS;
    enable_core();
    wait_blocks(1);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(random_range(20, 160));
      progress($sformatf("rst_n pulse %0d at a random point of the cycle", i));
      assert_core_reset(random_range(4, 6));
      ahb_read(CTRL, 2, value);
      wait_core_reset_over();
      wait_running();
    end
    wait_blocks(UNITS);
    finish_stream();
  endtask

  // Loaded flags and the enable guard

  task automatic expect_loaded(bit want, string where);
    logic [31:0] status;
    read_status(status);
    if (status[2] !== want) begin
      fail($sformatf("%s: STATUS.loaded is %b, expected %b", where, status[2], want));
    end
  endtask

  task automatic expect_trace(int id, string want, string what);
    if (ahb_trace[id] != want) begin
      fail($sformatf("%s: data phase %s, expected %s (w wait, e first ERROR cycle, o OKAY, E ERROR)", what,
                     ahb_trace[id], want));
    end
  endtask

  // Write and check the response cycle by cycle
  task automatic write_traced(logic [7:0] addr, int size, logic [31:0] value, int expect_response, string trace);
    int id;
    id = queue_transfer(1'b1, addr, size, value);
    wait_transfer(id);
    finish_write(id, addr, size, value, expect_response);
    expect_trace(id, trace, $sformatf("write of %08h to %02h size %0d", value, addr, size));
  endtask

  // Write the chosen entries with random values, a whole word where all four are chosen
  task automatic write_entries(bit chosen [48]);
    int count;
    for (int w = 0; w < 12; w++) begin
      count = 0;
      for (int i = 0; i < 4; i++) begin
        count += int'(chosen[4*w + i]);
      end
      if (count == 4 && random_percent(70)) begin
        ahb_write(8'(TABLE_BASE + 4*w), 2, random32());
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        if (chosen[4*w + i]) begin
          ahb_write(8'(TABLE_BASE + 4*w + i), 0, random32());
        end
      end
    end
  endtask

  task automatic write_all_but(int first, int count);
    bit chosen [48];
    for (int i = 0; i < 48; i++) begin
      chosen[i] = i < first || i >= first + count;
    end
    write_entries(chosen);
  endtask

  // Minimum AHB reset, alone or with a minimum core reset from the same instant, and wait for the idle core
  task automatic reset_for_loading(bit both);
    ahb_random_phase();
    step_clear_of_edges();
    assert_ahb_reset_begin(1'b1);
    if (both) begin
      rst_n = 1'b0;
    end
    fork
      assert_ahb_reset_end();
      if (both) begin
        release_core_reset(4);
      end
    join
    wait_core_reset_over();
    wait_hclk(3);
    wait_idle(2000);
  endtask

  // Enable with loaded already 1, which has no wait state, and check a short stream
  task automatic run_loaded_stream(int blocks);
    generator = GEN_UNIFORM;
    source_mode = SOURCE_CONTINUOUS;
    write_traced(CTRL, 2, 32'h1, OKAY, "o");
    wait_blocks(blocks);
    finish_stream();
  endtask

  // Load every entry in random order with writes of one size or mixed sizes, some entries twice
  int plan_offset [$];
  int plan_size [$];

  task automatic load_in_order(int mode, bit both);
    string names [4] = '{"bytes", "halfwords", "words", "mixed sizes"};
    bit covered [48];
    bit last_covers [48];
    int size;
    int swap;
    int position;
    int entry;
    int start;
    bit overlaps;
    int count;
    int ids [2];
    logic [31:0] value;

    progress($sformatf("loading by %s after %s", names[mode], both ? "both resets" : "an AHB reset"));
    reset_for_loading(both);
    expect_loaded(1'b0, "after the reset");
    check_tables(1'b0);
    write_traced(CTRL, 2, 32'h1, ERROR, "weE");

    // Cover each word once, then shuffle
    plan_offset.delete();
    plan_size.delete();
    for (int w = 0; w < 12; w++) begin
      size = mode == 3 ? random_range(0, 2) : mode;
      for (int part = 0; part < 4 / size_bytes(size); part++) begin
        plan_offset.push_back(4*w + part * size_bytes(size));
        plan_size.push_back(size);
      end
    end
    for (int i = plan_offset.size() - 1; i > 0; i--) begin
      swap = random_range(0, i);
      position = plan_offset[i];
      plan_offset[i] = plan_offset[swap];
      plan_offset[swap] = position;
      size = plan_size[i];
      plan_size[i] = plan_size[swap];
      plan_size[swap] = size;
    end

    // Write some entries a second time before the last write, never one that the last write covers
    for (int i = 0; i < 48; i++) begin
      last_covers[i] = i >= plan_offset[$] && i < plan_offset[$] + size_bytes(plan_size[$]);
    end
    count = random_range(3, 6);
    for (int r = 0; r < count; r++) begin
      do begin
        entry = random_range(0, 47);
      end while (last_covers[entry]);
      size = mode == 3 ? random_range(0, 2) : mode;
      start = entry & ~(size_bytes(size) - 1);
      overlaps = 1'b0;
      for (int i = 0; i < size_bytes(size); i++) begin
        overlaps |= last_covers[start + i];
      end
      if (overlaps) begin
        size = 0;
        start = entry;
      end
      position = random_range(0, plan_offset.size() - 1);
      plan_offset.insert(position, start);
      plan_size.insert(position, size);
    end

    // Check loaded after each write, and with a STATUS read right after the last one
    for (int i = 0; i < 48; i++) begin
      covered[i] = 1'b0;
    end
    for (int k = 0; k < plan_offset.size(); k++) begin
      value = random32();
      if (k == plan_offset.size() - 1) begin
        ids[0] = queue_transfer(1'b1, 8'(TABLE_BASE + plan_offset[k]), plan_size[k], value);
        ids[1] = queue_transfer(1'b0, STATUS, 2, '0);
        wait_transfer(ids[1]);
        finish_write(ids[0], 8'(TABLE_BASE + plan_offset[k]), plan_size[k], value, OKAY);
        finish_read(ids[1], STATUS, 2, value, OKAY);
        if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
          fail("the STATUS read did not follow the last table write at once");
        end
        if (!value[2]) begin
          fail($sformatf("STATUS.loaded is 0 in the read right after the last table write (%s)", names[mode]));
        end
        break;
      end
      count = 0;
      for (int i = 0; i < size_bytes(plan_size[k]); i++) begin
        covered[plan_offset[k] + i] = 1'b1;
      end
      foreach (covered[i]) begin
        count += int'(covered[i]);
      end
      ahb_write(8'(TABLE_BASE + plan_offset[k]), plan_size[k], value);
      expect_loaded(1'b0, $sformatf("%0d of 48 entries written by %s", count, names[mode]));
      if (count == 47) begin
        write_traced(CTRL, 2, 32'h1, ERROR, "weE");
      end
    end
    progress($sformatf("loaded set by the last of %0d writes", plan_offset.size()));
    check_tables(1'b1);
  endtask

  // Leave each entry in turn as the only one missing
  task automatic every_entry_missing();
    progress("each of the 48 entries as the last one missing");
    for (int entry = 0; entry < 48; entry++) begin
      reset_for_loading(1'b0);
      write_all_but(entry, 1);
      expect_loaded(1'b0, $sformatf("every entry but %0d written", entry));
      ahb_write(8'(TABLE_BASE + entry), 0, random32());
      expect_loaded(1'b1, $sformatf("entry %0d written last", entry));
    end
  endtask

  // Every CTRL write that includes byte 0 while loaded is 0, then the same with loaded 1
  task automatic enable_by_size();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] ones;
    int beats_before;
    int ids [4];

    progress("CTRL writes of every size with loaded 0");
    reset_for_loading(1'b0);
    write_all_but(random_range(0, 47), 1);
    source_mode = SOURCE_CONTINUOUS;
    wait_idle();
    beats_before = total_beats_in;
    for (int size = 0; size < 3; size++) begin
      ones = size == 2 ? 32'hFFFF_FFFF : (size == 1 ? 32'h0000_FFFF : 32'h0000_00FF);
      write_traced(CTRL, size, 32'h1, ERROR, "weE");
      write_traced(CTRL, size, ones, ERROR, "weE");
      ahb_read(CTRL, size, value);
      write_traced(CTRL, size, ones - 1, OKAY, "wo");
      write_traced(CTRL, size, 32'h0, OKAY, "wo");
    end

    // Bytes 1 to 3 of CTRL do not hold enable, so they are not judged, and neither are misaligned writes
    for (int offset = 1; offset < 4; offset++) begin
      write_traced(8'(offset), 0, 32'hFF, OKAY, "o");
      write_traced(8'(offset), offset == 2 ? 2 : 1, 32'hFFFF_FFFF, ERROR, "eE");
    end
    write_traced(8'h02, 1, 32'hFFFF, OKAY, "o");
    write_traced(STATUS, 2, 32'hFFFF_FFFF, OKAY, "o");

    // Transfers right behind a judged write, and a judged write behind another slave's wait states
    ids[0] = queue_transfer(1'b1, CTRL, 0, 32'h1);
    ids[1] = queue_transfer(1'b0, CTRL, 2, '0);
    ids[2] = queue_transfer(1'b1, CTRL, 1, 32'h0);
    ids[3] = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(ids[3]);
    finish_write(ids[0], CTRL, 0, 32'h1, ERROR);
    finish_read(ids[1], CTRL, 2, value, OKAY);
    finish_write(ids[2], CTRL, 1, 32'h0, OKAY);
    finish_read(ids[3], STATUS, 2, status, OKAY);
    expect_trace(ids[0], "weE", "enable followed by a CTRL read");
    expect_trace(ids[1], "o", "CTRL read after a refused enable");
    expect_trace(ids[2], "wo", "disable after a CTRL read");
    expect_trace(ids[3], "o", "STATUS read after a disable");
    ids[0] = queue_other(3, 32'hFFFF_FFFF);
    ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait_transfer(ids[1]);
    finish_write(ids[1], CTRL, 2, 32'h1, ERROR);
    expect_trace(ids[1], "weE", "enable behind another slave's wait states");

    // No request may follow a refused enable
    wait_cycles(100);
    read_status(status);
    if (!status[0] || status[1]) begin
      fail($sformatf("STATUS %08h after refused enables, expected idle and not running", status));
    end
    if (total_beats_in != beats_before) begin
      fail("samples accepted after refused enables");
    end
    ahb_read(CTRL, 2, value);
    source_mode = SOURCE_OFF;

    // With loaded at 1 no CTRL write waits
    progress("CTRL writes of every size with loaded 1");
    write_all_but(0, 0);
    expect_loaded(1'b1, "all entries written");
    for (int size = 0; size < 3; size++) begin
      write_traced(CTRL, size, 32'hFFFF_FFFE, OKAY, "o");
    end
    run_loaded_stream(2);
  endtask

  // The last missing entry and the enable in consecutive transfers; a rewritten entry does not complete the set
  task automatic enable_back_to_back();
    int ids [2];
    int missing;
    int entry;
    logic [31:0] value;
    logic [31:0] data;

    progress("last table write and the enable back to back");
    reset_for_loading(1'b0);
    missing = random_range(0, 47);
    write_all_but(missing, 1);
    expect_loaded(1'b0, "47 entries written");
    for (int round = 0; round < 2; round++) begin
      entry = round == 0 ? (missing + random_range(1, 47)) % 48 : missing;
      data = random32();
      ids[0] = queue_transfer(1'b1, 8'(TABLE_BASE + entry), 0, data);
      ids[1] = queue_transfer(1'b1, CTRL, 2, 32'h1);
      wait_transfer(ids[1]);
      finish_write(ids[0], 8'(TABLE_BASE + entry), 0, data, OKAY);
      finish_write(ids[1], CTRL, 2, 32'h1, round == 0 ? ERROR : OKAY);
      if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
        fail("the enable did not follow the table write at once");
      end
      expect_trace(ids[0], "o", "table write before the enable");
      expect_trace(ids[1], round == 0 ? "weE" : "wo",
                   round == 0 ? "enable after a rewritten entry" : "enable after the last entry");
    end
    ahb_read(CTRL, 2, value);
    generator = GEN_UNIFORM;
    source_mode = SOURCE_CONTINUOUS;
    wait_blocks(UNITS);
    finish_stream();
  endtask

  // Table writes refused while the core drains after an AHB reset, or for their size, set no flag
  task automatic refused_table_writes();
    logic [31:0] status;
    bit chosen [48];
    int word;
    int entry;
    int id;
    logic [31:0] data;

    progress("refused table writes during the drain after an AHB reset");
    program_tables(STYLE_DISTINCT, 1'b0);
    generator = GEN_CHANNEL;
    source_mode = SOURCE_CONTINUOUS;
    enable_core();
    wait_blocks(1);

    // A word write held by the reset, then a byte write, both while the core drains
    assert_ahb_reset();
    word = random_range(0, 11);
    entry = (4 * word + random_range(4, 47)) % 48;
    data = random32();
    id = queue_transfer(1'b1, 8'(TABLE_BASE + 4*word), 2, data);
    wait_transfer(id);
    finish_write(id, 8'(TABLE_BASE + 4*word), 2, data, ERROR);
    if (!ahb_held[id]) begin
      fail("the table write after hresetn rose was not held");
    end
    ahb_write(8'(TABLE_BASE + entry), 0, random32(), ERROR);
    write_traced(CTRL, 2, 32'h0, OKAY, "wo");
    read_status(status);
    if (status[0]) begin
      fail("the drain ended before the refused table writes; they were not refused for busy");
    end
    wait_idle();
    wait_cycles(40);
    source_mode = SOURCE_OFF;

    // Misaligned and oversized writes to the same word
    ahb_write(8'(TABLE_BASE + 4*word + 1), 1, random32(), ERROR);
    ahb_write(8'(TABLE_BASE + 4*word), 3, random32(), ERROR);

    // Every entry but the refused ones leaves loaded at 0
    for (int i = 0; i < 48; i++) begin
      chosen[i] = i / 4 != word && i != entry;
    end
    write_entries(chosen);
    expect_loaded(1'b0, "entries of refused writes missing");
    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
    ahb_write(8'(TABLE_BASE + entry), 0, random32());
    expect_loaded(1'b0, "entries of the refused word write missing");
    ahb_write(8'(TABLE_BASE + 4*word), 2, random32());
    expect_loaded(1'b1, "all entries written after the refused writes");
    run_loaded_stream(UNITS);
  endtask

  // A table write whose data phase ends at the first edge of the internal reset changes its byte, not its flag
  task automatic cut_table_write(bit both);
    int id;
    int entry;
    logic [31:0] value;
    logic [7:0] addr;

    progress($sformatf("table write cut by %s", both ? "both resets" : "an AHB reset"));
    program_tables(STYLE_RANDOM, 1'b0);
    expect_loaded(1'b1, "tables loaded before the cut write");
    entry = random_range(0, 47);
    addr = 8'(TABLE_BASE + entry);
    value = 32'(~shadow_table[entry]);

    // hresetn falls in the cycle before edge k, and the write's address phase is taken at edge k+1, so its data
    // phase ends at edge k+2, where the internal reset first acts. A master outside this reset domain still
    // drives it.
    @(negedge hclk);
    #0.5;
    assert_ahb_reset_begin(1'b1);
    if (both) begin
      rst_n = 1'b0;
    end
    id = queue_transfer(1'b1, addr, 0, value);
    fork
      assert_ahb_reset_end();
      if (both) begin
        release_core_reset(4);
      end
    join
    wait_transfer(id);
    finish_write(id, addr, 0, value, OKAY);
    expect_trace(id, "o", "table write cut by the reset");
    if (ahb_end_time[id] - request_drop_time > 0.01 || request_drop_time - ahb_end_time[id] > 0.01) begin
      fail($sformatf("the cut write ended at %0t, the internal reset first acted at %0t", ahb_end_time[id],
                     request_drop_time));
    end
    wait_core_reset_over();
    wait_hclk(3);
    wait_idle(2000);

    // The byte changed, its flag did not survive
    expect_loaded(1'b0, "after the cut write");
    ahb_read(addr, 0, value);
    write_all_but(entry, 1);
    expect_loaded(1'b0, "every entry but the cut one rewritten");
    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
    ahb_write(addr, 0, random32());
    expect_loaded(1'b1, "the cut entry rewritten");
  endtask

  // Transfers whose address phase falls in the last two edges of the internal reset, and in the edge after
  task automatic held_transfers();
    int id;
    int waits;
    int word;
    string trace;
    logic [31:0] value;

    for (int edge_after = 1; edge_after <= 3; edge_after++) begin
      for (int enable = 1; enable >= 0; enable--) begin
        program_tables(STYLE_RANDOM, 1'b0);
        assert_ahb_reset();
        if (edge_after > 1) begin
          repeat (edge_after - 1) @(negedge hclk);
          #0.1;
        end
        id = queue_transfer(1'b1, CTRL, 2, 32'(enable));
        wait_transfer(id);
        finish_write(id, CTRL, 2, 32'(enable), enable ? ERROR : OKAY);
        if (ahb_held[id] != (edge_after < 3)) begin
          fail($sformatf("CTRL write at edge %0d after hresetn rose: held %0d", edge_after, ahb_held[id]));
        end

        // The data phase holds one or two wait states in reset, or the one of the judgement after it
        trace = ahb_trace[id];
        progress($sformatf("CTRL write of enable %0d with its address phase at edge %0d after hresetn rises: %s",
                           enable, edge_after, trace));
        waits = 0;
        while (waits < trace.len() && trace[waits] == "w") begin
          waits++;
        end
        if (waits < 1 || waits > (edge_after < 3 ? 2 : 1)
            || trace.substr(waits, trace.len() - 1) != (enable ? "eE" : "o")) begin
          fail($sformatf("CTRL write of enable %0d at edge %0d after hresetn rose: data phase %s", enable,
                         edge_after, trace));
        end
        ahb_read(CTRL, 2, value);
        wait_idle(2000);
      end
    end

    // A held table write is performed once busy has cleared, and sets its flags
    progress("table write held by the reset sets its flags");
    assert_ahb_reset();
    word = random_range(0, 11);
    id = queue_transfer(1'b1, 8'(TABLE_BASE + 4*word), 2, 32'h5A5A_5A5A);
    wait_transfer(id);
    finish_write(id, 8'(TABLE_BASE + 4*word), 2, 32'h5A5A_5A5A, OKAY);
    if (!ahb_held[id]) begin
      fail("the table write after hresetn rose was not held");
    end
    write_all_but(4 * word, 4);
    expect_loaded(1'b1, "every entry written, one word by the held write");
  endtask

  task automatic test_loaded();
    program_tables(STYLE_RANDOM, 1'b1);
    for (int mode = 0; mode < 4; mode++) begin
      load_in_order(mode, mode % 2 == 1);
      run_loaded_stream(mode == 3 ? UNITS : 1);
    end
    every_entry_missing();
    enable_by_size();
    enable_back_to_back();
    refused_table_writes();
    cut_table_write(1'b0);
    cut_table_write(1'b1);
    held_transfers();
    run_loaded_stream(UNITS);
  endtask

  // Error flag

  task automatic expect_error(bit want, string where);
    logic [31:0] status;
    read_status(status);
    if (status[3] !== want) begin
      fail($sformatf("%s: STATUS.error is %b, expected %b", where, status[3], want));
    end
  endtask

  // Queue a write with whole HWDATA
  function automatic int queue_write_data(logic [7:0] addr, int size, logic [31:0] data);
    int id;
    id = queue_transfer(1'b1, addr, size, '0);
    ahb_pending[ahb_pending.size() - 1].wdata = data;
    return id;
  endfunction

  // Queue a read or a write
  function automatic int queue_kind(bit write, logic [7:0] addr, int size, logic [31:0] data);
    return write ? queue_write_data(addr, size, data) : queue_transfer(1'b0, addr, size, '0);
  endfunction

  // Finish and check a queued transfer
  task automatic finish_kind(int id, bit write, logic [7:0] addr, int size, logic [31:0] data, int expect_response,
                             string trace, string what, output logic [31:0] value);
    value = '0;
    if (write) begin
      finish_write(id, addr, size, take_lanes(addr, size, data), expect_response);
    end else begin
      finish_read(id, addr, size, value, expect_response);
    end
    if (trace != "") begin
      expect_trace(id, trace, what);
    end
  endtask

  // Write STATUS, other bits unchanged
  task automatic write_status(logic [7:0] addr, int size, logic [31:0] data);
    int id;
    bit refused;
    logic [31:0] status_before;
    logic [31:0] status_after;
    refused = expected_error(addr, size, 1'b1);
    read_status(status_before);
    id = queue_write_data(addr, size, data);
    wait_transfer(id);
    finish_write(id, addr, size, take_lanes(addr, size, data), refused ? ERROR : OKAY);
    expect_trace(id, refused ? "eE" : "o", $sformatf("write of %08h to STATUS at %02h size %0d", data, addr, size));
    read_status(status_after);
    if (((status_before ^ status_after) & ~32'h8) != 0) begin
      fail($sformatf("write of %08h to %02h size %0d moved STATUS from %08h to %08h", data, addr, size,
                     status_before, status_after));
    end
  endtask

  // Set and clear the flag
  task automatic set_error();
    logic [31:0] value;
    ahb_read(8'(random_range(8'h08, 8'h0F)), 0, value, ERROR);
  endtask

  task automatic clear_error();
    write_status(STATUS, 2, random32() | 32'h8);
    expect_error(1'b0, "after a clearing word write");
  endtask

  // Refuse unmapped, misaligned, oversized
  task automatic error_static_causes();
    logic [31:0] value;
    logic [7:0] addr;
    int size;

    progress("error flag set by unmapped, misaligned and oversized accesses");
    for (int i = 0; i < 4; i++) begin
      clear_error();
      addr = i < 2 ? 8'(random_range(8'h08, 8'h0F)) : 8'(random_range(8'h40, 8'hFF));
      ahb_read(addr, 0, value, ERROR);
      expect_error(1'b1, $sformatf("read of unmapped %02h", addr));
      clear_error();
      ahb_write(addr, 0, random32(), ERROR);
      expect_error(1'b1, $sformatf("write of unmapped %02h", addr));
    end
    for (int i = 0; i < 4; i++) begin
      clear_error();
      size = random_range(1, 2);
      addr = 8'(random_range(0, 8'h3F)) | 8'h1;
      if (i % 2 == 0) begin
        ahb_write(addr, size, random32(), ERROR);
      end else begin
        ahb_read(addr, size, value, ERROR);
      end
      expect_error(1'b1, $sformatf("misaligned access at %02h size %0d", addr, size));
    end
    for (int s = 3; s < 8; s++) begin
      clear_error();
      addr = s % 2 == 0 ? CTRL : 8'(TABLE_BASE + 4 * random_range(0, 11));
      ahb_write(addr, s, random32(), ERROR);
      expect_error(1'b1, $sformatf("write of size %0d at %02h", s, addr));
      clear_error();
      ahb_read(STATUS, s, value, ERROR);
      expect_error(1'b1, $sformatf("read of STATUS with size %0d", s));
    end
  endtask

  // Write STATUS every way
  task automatic status_writes(string state);
    logic [31:0] data;

    progress($sformatf("writes to STATUS with the core %s", state));
    for (int size = 0; size < 3; size++) begin
      set_error();
      write_status(STATUS, size, random32() | 32'h8);
      expect_error(1'b0, $sformatf("write of size %0d to 04 with bit 3 at 1", size));
      write_status(STATUS, size, random32() & ~32'h8);
      expect_error(1'b0, $sformatf("write of size %0d to 04 with bit 3 at 0, flag at 0", size));
      set_error();
      write_status(STATUS, size, random32() & ~32'h8);
      expect_error(1'b1, $sformatf("write of size %0d to 04 with bit 3 at 0, flag at 1", size));
    end

    // Write the lanes above byte 04
    for (int flag = 1; flag >= 0; flag--) begin
      if (flag == 1) begin
        set_error();
      end else begin
        clear_error();
      end
      for (int offset = 1; offset < 4; offset++) begin
        write_status(8'(STATUS + offset), 0, 32'hFFFF_FFFF);
        expect_error(1'(flag), $sformatf("byte write to %02h", STATUS + offset));
      end
      write_status(8'h06, 1, 32'hFFFF_FFFF);
      expect_error(1'(flag), "halfword write to 06");
    end

    // Write misaligned and oversized
    for (int offset = 1; offset < 4; offset += 2) begin
      clear_error();
      data = random32() & ~32'h8;
      write_status(8'(STATUS + offset), 1, data);
      expect_error(1'b1, $sformatf("halfword write to %02h", STATUS + offset));
      set_error();
      write_status(8'(STATUS + offset), 1, data | 32'h8);
      expect_error(1'b1, $sformatf("halfword write to %02h with bit 3 at 1", STATUS + offset));
    end
    for (int size = 3; size < 8; size++) begin
      set_error();
      write_status(STATUS, size, random32() | 32'h8);
      expect_error(1'b1, $sformatf("write of size %0d to 04 with bit 3 at 1", size));
    end
  endtask

  // Clear, then a transfer at once
  task automatic clear_then(bit write, logic [7:0] addr, int size, logic [31:0] data, int expect_response,
                            string trace, bit want, string what);
    int ids [2];
    logic [31:0] value;
    set_error();
    ids[0] = queue_write_data(STATUS, 2, random32() | 32'h8);
    ids[1] = queue_kind(write, addr, size, data);
    wait_transfer(ids[1]);
    finish_write(ids[0], STATUS, 2, '0, OKAY);
    finish_kind(ids[1], write, addr, size, data, expect_response, trace, what, value);
    expect_trace(ids[0], "o", $sformatf("clearing write before %s", what));
    if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + 1) begin
      fail($sformatf("%s did not follow the clearing write at once", what));
    end
    if (!write && addr == STATUS && expect_response == OKAY && value[3] !== 1'b0) begin
      fail("STATUS read right after a clearing write returned error 1");
    end
    expect_error(want, $sformatf("clearing write, then at once %s", what));
  endtask

  // Read STATUS right after an ERROR
  // The read's address phase is the second cycle of the response.
  task automatic error_then_read(bit write, logic [7:0] addr, int size, logic [31:0] data, string trace,
                                 string what);
    int ids [2];
    logic [31:0] value;
    clear_error();
    ids[0] = queue_kind(write, addr, size, data);
    ids[1] = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(ids[1]);
    finish_kind(ids[0], write, addr, size, data, ERROR, trace, what, value);
    finish_read(ids[1], STATUS, 2, value, OKAY);
    if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + ahb_trace[ids[0]].len()) begin
      fail($sformatf("the STATUS read after %s was not taken in the response's second cycle", what));
    end
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS read in the second cycle of the ERROR of %s returned error %b", what, value[3]));
    end
  endtask

  // Meet a clear with each transfer
  task automatic error_edges();
    progress("clearing write and ERROR at the same edge, and reads right after an ERROR");
    clear_then(1'b0, 8'(random_range(8'h40, 8'hFF)), 0, '0, ERROR, "eE", 1'b1, "an unmapped read");
    clear_then(1'b1, 8'h02, 2, random32(), ERROR, "eE", 1'b1, "a misaligned write");
    clear_then(1'b0, CTRL, 3, '0, ERROR, "eE", 1'b1, "an oversized read");
    clear_then(1'b1, 8'h05, 1, 32'hFFFF_FFFF, ERROR, "eE", 1'b1, "a halfword write to 05");
    clear_then(1'b1, STATUS, 3, 32'hFFFF_FFFF, ERROR, "eE", 1'b1, "an oversized write to STATUS");
    clear_then(1'b0, CTRL, 2, '0, OKAY, "o", 1'b0, "a CTRL read");
    clear_then(1'b0, STATUS, 2, '0, OKAY, "o", 1'b0, "a STATUS read");
    clear_then(1'b0, 8'(TABLE_BASE + random_range(0, 47)), 0, '0, OKAY, "o", 1'b0, "a table read");
    clear_then(1'b1, STATUS, 0, 32'h0000_00F7, OKAY, "o", 1'b0, "a byte write to 04 with bit 3 at 0");
    error_then_read(1'b0, 8'(random_range(8'h08, 8'h0F)), 2, '0, "eE", "an unmapped read");
    error_then_read(1'b1, 8'h07, 1, 32'hFFFF_FFFF, "eE", "a halfword write to 07");
    error_then_read(1'b1, 8'(TABLE_BASE + 16 * random_range(0, 2)), 4, random32(), "eE", "an oversized write");
  endtask

  // Refuse an enable just before hresetn falls
  // Its response ends at the first edge of the internal reset, which clears the flag (review row R42).
  task automatic refused_enable_meets_reset();
    int id;

    progress("refused enable that ends at the first edge of the AHB reset");
    reset_for_loading(1'b0);
    clear_error();

    // Drop hresetn after its address phase
    @(posedge hclk);
    #0.5;
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    @(posedge hclk);
    #0.5;
    if (ahb_address_valid || !ahb_data_valid || ahb_data.id != id) begin
      fail("the enable was not taken at the edge before the reset");
    end
    assert_ahb_reset_begin(1'b1);
    assert_ahb_reset_end();
    wait_transfer(id);
    finish_write(id, CTRL, 2, 32'h1, ERROR);
    expect_trace(id, "weE", "enable sampled at the last edge before the reset");
    if (ahb_end_time[id] - request_drop_time > 0.01 || request_drop_time - ahb_end_time[id] > 0.01) begin
      fail($sformatf("the refused enable ended at %0t, the internal reset first acted at %0t", ahb_end_time[id],
                     request_drop_time));
    end
    expect_error(1'b0, "after a refused enable that ended at the first edge of the reset");
    wait_idle(2000);
  endtask

  // Hold a transfer with the next one waiting (review row R40)
  // Two wait states when the first edge after hresetn rises samples it, one when the second does.
  task automatic held_then_next();
    string names [5] = '{"STATUS read, then an unmapped read", "unmapped read, then a STATUS read",
                         "CTRL read, then a STATUS read", "clearing STATUS write, then a halfword write to 05",
                         "oversized STATUS write, then an enable"};
    bit held_write [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    logic [7:0] held_addr [5] = '{STATUS, 8'h0C, CTRL, STATUS, STATUS};
    int held_size [5] = '{2, 2, 2, 2, 3};
    int held_response [5] = '{OKAY, ERROR, OKAY, OKAY, ERROR};
    bit next_write [5] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    logic [7:0] next_addr [5] = '{8'h44, STATUS, STATUS, 8'h05, CTRL};
    int next_size [5] = '{2, 2, 2, 1, 2};
    int next_response [5] = '{ERROR, OKAY, OKAY, ERROR, ERROR};
    string next_trace [5] = '{"eE", "o", "o", "eE", "weE"};
    bit error_after [5] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
    int ids [2];
    logic [31:0] held_data;
    logic [31:0] next_data;
    logic [31:0] value;
    string trace;

    for (int edge_after = 1; edge_after <= 2; edge_after++) begin
      for (int kind = 0; kind < 5; kind++) begin
        progress($sformatf("held %s, at edge %0d after hresetn rises", names[kind], edge_after));
        set_error();
        held_data = random32() | 32'h8;
        next_data = kind == 4 ? 32'h1 : random32();

        // Queue both behind the reset
        assert_ahb_reset();
        if (edge_after > 1) begin
          repeat (edge_after - 1) @(negedge hclk);
          #0.1;
        end
        ids[0] = queue_kind(held_write[kind], held_addr[kind], held_size[kind], held_data);
        ids[1] = queue_kind(next_write[kind], next_addr[kind], next_size[kind], next_data);
        wait_transfer(ids[1]);

        // Check the held transfer
        trace = edge_after == 1 ? "ww" : "w";
        trace = {trace, held_response[kind] == ERROR ? "eE" : "o"};
        finish_kind(ids[0], held_write[kind], held_addr[kind], held_size[kind], held_data, held_response[kind],
                    trace, $sformatf("held %s", names[kind]), value);
        if (!ahb_held[ids[0]] || ahb_held[ids[1]]) begin
          fail($sformatf("held %s: held %0d and %0d, expected 1 and 0", names[kind], ahb_held[ids[0]],
                         ahb_held[ids[1]]));
        end
        if (!held_write[kind] && held_addr[kind] == STATUS && value[3] !== 1'b0) begin
          fail("held STATUS read returned error 1 after the AHB reset");
        end

        // Check the next transfer
        if (ahb_taken_cycle[ids[1]] != ahb_taken_cycle[ids[0]] + trace.len()) begin
          fail($sformatf("held %s: next address phase taken %0d cycles after the held one, its data phase took %0d",
                         names[kind], ahb_taken_cycle[ids[1]] - ahb_taken_cycle[ids[0]], trace.len()));
        end
        finish_kind(ids[1], next_write[kind], next_addr[kind], next_size[kind], next_data, next_response[kind],
                    next_trace[kind], $sformatf("transfer behind the held %s", names[kind]), value);
        if (!next_write[kind] && next_addr[kind] == STATUS && value[3] !== error_after[kind]) begin
          fail($sformatf("STATUS read behind the held %s returned error %b", names[kind], value[3]));
        end
        expect_error(error_after[kind], $sformatf("after the held %s", names[kind]));
        wait_idle(2000);
      end
    end
  endtask

  // Error flag causes, writes and edges
  task automatic test_error_flag();
    int id;
    logic [31:0] value;

    program_tables(STYLE_RANDOM, 1'b1);
    wait_idle();
    error_static_causes();
    status_writes("idle");
    error_edges();

    // Refuse table writes while busy
    progress("error flag set by table writes while busy");
    source_mode = SOURCE_OFF;
    enable_core();
    wait_running();
    clear_error();
    ahb_write(8'(TABLE_BASE + random_range(0, 47)), 0, random32(), ERROR);
    expect_error(1'b1, "table write while running");
    status_writes("running");
    clear_then(1'b1, 8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR, "eE", 1'b1,
               "a table write while busy");
    error_then_read(1'b1, 8'(TABLE_BASE + 2 * random_range(0, 23)), 1, random32(), "eE", "a table write while busy");
    disable_core();
    wait_idle();

    // Refuse enables after a reset
    progress("error flag set by refused enables");
    set_error();
    reset_for_loading(1'b0);
    expect_error(1'b0, "after an AHB reset");
    write_traced(CTRL, 2, 32'h1, ERROR, "weE");
    expect_error(1'b1, "refused enable");
    clear_then(1'b1, CTRL, 2, 32'h1, ERROR, "weE", 1'b1, "a refused enable");
    clear_then(1'b1, CTRL, 0, 32'h0, OKAY, "wo", 1'b0, "a disable judged in its data phase");
    error_then_read(1'b1, CTRL, 1, 32'h1, "weE", "a refused enable");
    status_writes("idle with loaded 0");

    // Refuse held transfers
    progress("error flag set by transfers held by the AHB reset");
    for (int kind = 0; kind < 2; kind++) begin
      set_error();
      assert_ahb_reset();
      id = kind == 0 ? queue_transfer(1'b1, CTRL, 2, 32'h1) : queue_transfer(1'b0, 8'h0C, 2, '0);
      wait_transfer(id);
      finish_kind(id, kind == 0, kind == 0 ? CTRL : 8'h0C, 2, 32'h1, ERROR, "", "held transfer", value);
      if (!ahb_held[id]) begin
        fail("the transfer after hresetn rose was not held");
      end
      expect_error(1'b1, kind == 0 ? "held enable refused after the reset" : "held unmapped read");
      wait_idle(2000);
    end

    // Reload and run a stream
    program_tables(STYLE_RANDOM, 1'b1);
    clear_error();
    run_loaded_stream(1);
  endtask

  // Run control

  initial begin : main
    int high_ps;
    int period_ps;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk_high_ns = real'(high_ps) / 1000.0;
    clk_low_ns = real'(period_ps - high_ps) / 1000.0;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int i = 0; i < 48; i++) begin
      shadow_table[i] = 8'sd0;
      copied_table[i] = 8'sd0;
      channel_table[i] = 8'sd0;
    end
    hclk_phase_ns = real'(random_range(0, 3999)) / 1000.0;
    progress($sformatf("seed %0d, clk %0.3f ns, hclk %0.1f ns at phase %0.3f ns, %0d units",
                       seed, period_ns, hclk_period_ns, hclk_phase_ns, UNITS));

    fork
      run_core_clock();
      run_ahb_clock(hclk_phase_ns);
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
      end
    join_none

    power_on_reset();
    progress("resets released");

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "resets": test_resets();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "enable": test_enable();
      // The loaded flags and the error flag share this run, because the sign-off takes twelve runs at most
      "registers": begin
        test_registers();
        test_loaded();
        test_error_flag();
      end
      "loaded": test_loaded();
      "error_flag": test_error_flag();
      "reset_timing": test_reset_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    progress($sformatf("%0d streams, %0d beats in, %0d blocks (%0d beats) checked", total_streams,
                       total_beats_in, total_blocks_out, total_beats_out));
    progress($sformatf("%0d AHB transfers, %0d of them taken during an AHB reset", total_ahb, total_stalled));
    progress($sformatf("decision latency over %0d blocks: first beat at most %0d cycles, last beat at most %0d",
                       latency_blocks, latency_first_max, latency_max));
    if (latency_blocks == 0) begin
      fail("no block came out, so the decision latency was not measured");
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_first_max_cycles %0d", latency_first_max);
    if (!bench_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
