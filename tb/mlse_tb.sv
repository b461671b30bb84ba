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

  function automatic bit core_in_reset();
    return core_sync_second !== 1'b1;
  endfunction

  function automatic bit ahb_in_reset();
    return ahb_sync_second !== 1'b1;
  endfunction

  // Register shadow and stream bookkeeping

  byte shadow_table [48];
  byte copied_table [48];
  bit shadow_enable = 1'b0;
  bit core_known_idle = 1'b0;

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
    stream_armed = 1'b0;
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
      queue_block(stream_blocks_queued);
      stream_blocks_queued++;
    end
  endtask

  task automatic check_beat(logic [11:0] data);
    logic [11:0] expected;
    int origin_stream;
    int origin_block;
    int origin_beat;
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
  ahb_transfer_t other_data = '0;
  bit other_data_valid = 1'b0;
  int other_waits_left = 0;
  logic other_active = 1'b0;
  logic other_ready = 1'b1;
  int ahb_next_id = 0;
  bit ahb_done [int];
  bit ahb_result [int];
  logic [31:0] ahb_read_data [int];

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

  always @(negedge hclk) begin
    logic ready_now;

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
        ahb_result[ahb_data.id] = ahb_hresp;
        ahb_read_data[ahb_data.id] = ahb_hrdata;
        ahb_done[ahb_data.id] = 1'b1;
        ahb_data_valid = 1'b0;
      end else if (ahb_data_stalled && ahb_hresp === 1'b0 && ahb_data_waits == 0) begin
        ahb_stall_waits++;
        if (ahb_stall_waits > 4) begin
          fail($sformatf("transfer at %02h taken during the AHB reset stalled for %0d cycles",
                         ahb_data.addr, ahb_stall_waits));
        end
      end else begin
        ahb_data_waits++;
        if (ahb_hresp !== 1'b1 || ahb_data_waits > 1) begin
          fail($sformatf("wait state %0d at %02h with hresp %b; only the first ERROR cycle may wait",
                         ahb_data_waits, ahb_data.addr, ahb_hresp));
        end
      end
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
  function automatic void shadow_write(logic [7:0] addr, int size, logic [31:0] value);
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
      end
    end
  endfunction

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
      end else if (byte_addr < 8) begin
        continue;
      end else begin
        want = shadow_table[byte_addr - 16];
      end
      if (got !== want) begin
        fail($sformatf("read of byte %02h gave %02h, expected %02h", byte_addr, got, want));
      end
    end
  endtask

  task automatic check_status(logic [31:0] status);
    if (status[31:12] !== '0 || status[7:2] !== '0) begin
      fail($sformatf("STATUS reserved bits set: %08h", status));
    end
    if (status[11:8] !== 4'(UNITS)) begin
      fail($sformatf("STATUS reports %0d units, the package has %0d", status[11:8], UNITS));
    end
    if ($isunknown(status[1:0])) begin
      fail($sformatf("STATUS idle/running unknown: %08h", status));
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

  task automatic program_tables(int style, bit mixed_sizes);
    byte entries [48];
    make_tables(style, entries);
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
    for (int i = 0; i < 48; i++) begin
      shadow_table[i] = 8'sd0;
    end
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
      shadow_table[i] = 8'sd0;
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

    // Mid-traffic: the core drains as after a disable
    progress("AHB reset in mid-traffic");
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    if (expected_beats.size() == 0) begin
      fail("no complete block in flight at the AHB reset, the drain is not exercised");
    end

    // First cycle after hresetn rises, then registers read 0
    id = queue_transfer(1'b0, CTRL, 2, '0);
    wait_transfer(id);
    finish_read(id, CTRL, 2, value, OKAY);
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 while the core drains after the AHB reset");
    end
    ahb_write(8'(TABLE_BASE + 4 * random_range(0, 11)), 2, random32(), ERROR);
    read_status(value);
    if (value[0]) begin
      fail("STATUS.idle is 1 while the core drains after the AHB reset");
    end
    check_tables(1'b0);

    // A new enable waits for the drain
    ahb_write(CTRL, 0, 32'h1);
    ahb_read(CTRL, 2, value);
    progress("enable written during the drain");
    wait_running(20000);
    wait_blocks(UNITS);
    finish_stream();

    // Idle core: write CTRL in the first cycle after hresetn rises
    progress("AHB reset while idle, write in the first cycle after it");
    program_tables(STYLE_DISTINCT, 1'b1);
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    id = queue_transfer(1'b1, CTRL, 2, 32'h1);
    wait_transfer(id);
    finish_write(id, CTRL, 2, 32'h1, OKAY);
    ahb_read(CTRL, 2, value);
    check_tables(1'b1);
    wait_running();
    wait_blocks(2);

    // During the table copy of a new stream
    finish_stream();
    program_tables(STYLE_RANDOM, 1'b0);
    enable_core();
    wait_hclk(random_range(0, 2));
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
    progress("AHB reset during the drain");
    assert_ahb_reset_begin();
    assert_ahb_reset_end();
    id = queue_transfer(1'b0, STATUS, 2, '0);
    wait_transfer(id);
    finish_read(id, STATUS, 2, value, OKAY);
    wait_idle();
    wait_cycles(40);
    if (expected_beats.size() != 0) begin
      fail("complete blocks lost in a drain cut by an AHB reset");
    end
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
    for (int delay = 0; delay < 8; delay++) begin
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
      "registers": test_registers();
      "reset_timing": test_reset_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    progress($sformatf("%0d streams, %0d beats in, %0d blocks (%0d beats) checked", total_streams,
                       total_beats_in, total_blocks_out, total_beats_out));
    progress($sformatf("%0d AHB transfers, %0d of them taken during an AHB reset", total_ahb, total_stalled));
    $display("FIGURE cycles %0d", cycle);
    if (!bench_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
