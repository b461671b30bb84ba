// Input and scatter testbench

module mlse_scatter_tb;

  import mlse_pkg::*;

  localparam int UNITS = NUM_UNITS;
  localparam int TAGS = OB_SLOTS;
  localparam int MAX_BLOCKS = 4096;
  localparam int LATENCY_LIMIT = 15;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stream_clear = 1'b1;
  logic accept = 1'b0;

  logic             west_in_valid = 1'b0;
  logic [47:0]      west_in_data = '0;
  logic             west_in_ready;
  logic             packed_valid;
  logic             packed_ready;
  logic [63:0]      packed_data;
  logic             input_busy;
  logic [UNITS-1:0] unit_request = '0;
  logic [UNITS-1:0] scatter_load;
  logic             scatter_first;
  logic [5:0]       scatter_tag;
  logic [63:0]      scatter_data;
  logic             scatter_busy;

  // Source settings
  int  valid_percent;
  bit  valid_pattern;
  bit  source_on;
  bit  accepting;
  bit  stop_at_block;

  // Stream record
  byte unsigned samples [$];
  int           block_done_cycle [MAX_BLOCKS];
  int           accept_low_cycles = 0;

  // Unit models
  int  held [UNITS][3];
  int  count [UNITS];
  bit  running [UNITS];
  int  cycles_left [UNITS];
  int  expect_block [UNITS];
  int  expect_word [UNITS];
  int  wait_from [UNITS];
  int  count_history [UNITS][4];
  int  critical_mark [UNITS];
  int  critical_loads;
  int  last_start [UNITS];
  int  starts [UNITS];
  bit  units_on;
  bit  hold_starts;

  // Bank writes
  int               bank_writes [4];
  int               bank_writes_history [3];

  // Room model
  int               oldest;
  int               oldest_history [3];
  int               pushed_model;
  bit               ready_model;
  bit               ready_valid;

  // Arbiter model
  logic [UNITS-1:0] critical_mask_model;
  logic [UNITS-1:0] normal_mask_model;
  logic [UNITS-1:0] grant_model [3];
  int               arbiter_checks;

  // Figures
  int  cycle = 0;
  int  errors;
  int  words_checked;
  int  blocks_checked;
  int  latency_max;
  int  latency_count;
  int  port_latency_min;
  int  gap_min;
  int  gap_max;
  int  gap_count;
  int  gap_from;
  int  ready_low_cycles;

  mlse_input u_input (
    .clk           (clk),
    .rst           (rst),
    .stream_clear  (stream_clear),
    .accept        (accept),
    .west_in_valid (west_in_valid),
    .west_in_data  (west_in_data),
    .west_in_ready (west_in_ready),
    .packed_valid  (packed_valid),
    .packed_ready  (packed_ready),
    .packed_data   (packed_data),
    .busy          (input_busy)
  );

  mlse_scatter u_scatter (
    .clk           (clk),
    .rst           (rst),
    .stream_clear  (stream_clear),
    .packed_valid  (packed_valid),
    .packed_ready  (packed_ready),
    .packed_data   (packed_data),
    .unit_request  (unit_request),
    .scatter_load  (scatter_load),
    .scatter_first (scatter_first),
    .scatter_tag   (scatter_tag),
    .scatter_data  (scatter_data),
    .busy          (scatter_busy)
  );

  // Clock, two time units a cycle
  always #1 clk = !clk;

  // Report an error
  function automatic void fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  // Number of complete blocks in a stream of samples
  function automatic int complete_blocks(input int total);
    if (total < BLOCK_STEPS) begin
      return 0;
    end
    return (total - BLOCK_STEPS) / DECIDED_STEPS + 1;
  endfunction

  // Any unit model still holding words
  function automatic bit units_busy();
    for (int u = 0; u < UNITS; u++) begin
      if (running[u] || count[u] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Clear the stream record and the unit models
  task automatic reset_models();
    samples.delete();
    for (int u = 0; u < UNITS; u++) begin
      count[u] = 0;
      running[u] = 1'b0;
      cycles_left[u] = 0;
      expect_block[u] = u;
      expect_word[u] = 0;
      wait_from[u] = -1;
      critical_mark[u] = 0;
      for (int i = 0; i < 4; i++) begin
        count_history[u][i] = 0;
      end
      last_start[u] = -1;
      starts[u] = 0;
    end
    for (int k = 0; k < MAX_BLOCKS; k++) begin
      block_done_cycle[k] = -1;
    end
  endtask

  // Source: random gaps, or the units' rate of one beat per unit in every 8 cycles
  always @(posedge clk) begin
    if (west_in_valid && west_in_ready) begin
      for (int i = 0; i < 6; i++) begin
        samples.push_back(west_in_data[8*i +: 8]);
      end
      if (samples.size() >= BLOCK_STEPS && (samples.size() - BLOCK_STEPS) % DECIDED_STEPS < 6) begin
        block_done_cycle[complete_blocks(samples.size()) - 1] = cycle;
      end
    end

    // Drop accept in the cycle whose beat completes a block, so that the beat is taken with ready low
    if (stop_at_block && accept && packed_ready
        && complete_blocks(samples.size() + 6) > complete_blocks(samples.size())) begin
      accepting = 1'b0;
      stop_at_block = 1'b0;
      west_in_valid <= 1'b1;
    end else if (!source_on) begin
      west_in_valid <= 1'b0;
    end else if (valid_pattern) begin
      west_in_valid <= cycle % 8 < UNITS;
    end else begin
      west_in_valid <= $urandom_range(99) < valid_percent;
    end
    west_in_data <= 48'({$urandom(), $urandom()});
    accept <= accepting;

    if (accept) begin
      accept_low_cycles <= 0;
    end else begin
      accept_low_cycles <= accept_low_cycles + 1;
    end
    if (west_in_ready && accept_low_cycles >= 1 && !accept) begin
      fail("ready high with accept low");
    end
    if (accept && !west_in_ready) begin
      ready_low_cycles++;
    end
  end

  // Round-robin pick above the last grant, else from the bottom
  function automatic logic [UNITS-1:0] round_robin(input logic [UNITS-1:0] bits, input logic [UNITS-1:0] above);
    logic [UNITS-1:0] masked;
    masked = bits & above;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return bits & (~bits + 1'b1);
  endfunction

  // Unit models: three-word buffer, one word every 8 cycles once a block starts
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Count loads granted to a unit that held a single word, the scatter's first class
    for (int u = 0; u < UNITS; u++) begin
      if (units_on && scatter_load[u] && count_history[u][3] == 1) begin
        critical_loads++;
      end
    end

    // Compare each load with the arbiter model's grant three cycles earlier
    if (units_on && scatter_load !== grant_model[2]) begin
      fail($sformatf("load %b, the round-robin model granted %b", scatter_load, grant_model[2]));
    end
    if (scatter_load != '0) begin
      arbiter_checks++;
    end

    // Step the arbiter model from the scatter's candidates and the unit models' word counts
    if (u_scatter.clear_q) begin
      critical_mask_model = '0;
      normal_mask_model = '0;
      grant_model = '{default: '0};
    end else begin
      logic [UNITS-1:0] single;
      logic [UNITS-1:0] critical;
      logic [UNITS-1:0] normal;
      logic [UNITS-1:0] grant;
      for (int u = 0; u < UNITS; u++) begin
        single[u] = count[u] == 1;
      end
      critical = u_scatter.candidate & single;
      normal = u_scatter.candidate & ~single;
      grant = (critical != '0) ? round_robin(critical, critical_mask_model) : round_robin(normal, normal_mask_model);
      if (critical != '0) begin
        critical_mask_model = ~((grant << 1) - 1'b1) & ~UNITS'(1);
      end else if (normal != '0) begin
        normal_mask_model = ~((grant << 1) - 1'b1) & ~UNITS'(1);
      end
      grant_model[2] = grant_model[1];
      grant_model[1] = grant_model[0];
      grant_model[0] = grant;
    end

    for (int u = 0; u < UNITS; u++) begin
      if (!units_on) begin
        unit_request[u] <= 1'b0;
      end else begin
        // Compare the scatter's mirror of this buffer
        if (u_scatter.held_q[u] != 2'(count[u])) begin
          fail($sformatf("unit %0d holds %0d words, the scatter's mirror %0d", u, count[u], u_scatter.held_q[u]));
        end

        // Check a loaded word
        if (scatter_load[u]) begin
          int block;
          int word;
          int first_sample;
          logic [63:0] expected;
          block = expect_block[u];
          word = expect_word[u];
          first_sample = DECIDED_STEPS * block + WORD_SAMPLES * word;
          if (first_sample + WORD_SAMPLES > samples.size()) begin
            fail($sformatf("unit %0d got word %0d of block %0d before its samples arrived", u, word, block));
          end else begin
            for (int i = 0; i < WORD_SAMPLES; i++) begin
              expected[8*i +: 8] = samples[first_sample + i];
            end
            if (scatter_data !== expected) begin
              fail($sformatf("unit %0d block %0d word %0d: data %h, expected %h", u, block, word, scatter_data, expected));
            end
          end
          if (word == 0 && bank_writes_history[2] < 3 * block + 4) begin
            fail($sformatf("unit %0d read word 0 of block %0d with %0d rows in every bank, %0d needed", u, block,
                           bank_writes_history[2], 3 * block + 4));
          end
          if (scatter_first !== (word == 0)) begin
            fail($sformatf("unit %0d block %0d word %0d: first flag %b", u, block, word, scatter_first));
          end
          if (word == 0 && scatter_tag !== 6'(block % TAGS)) begin
            fail($sformatf("unit %0d block %0d: tag %0d, expected %0d", u, block, scatter_tag, block % TAGS));
          end
          if (count[u] == 3) begin
            fail($sformatf("unit %0d got a word with a full buffer", u));
          end

          // Measure the wait of words inside a block, and the port latency of word 0
          if (word != 0 && wait_from[u] >= 0) begin
            if (cycle - wait_from[u] > latency_max) begin
              latency_max = cycle - wait_from[u];
            end
            if (cycle - wait_from[u] > LATENCY_LIMIT) begin
              fail($sformatf("unit %0d waited %0d cycles for a word", u, cycle - wait_from[u]));
            end

            // Round robin serves every other unit at most once first, unless one ran low
            if (cycle - wait_from[u] > UNITS + 3 && critical_loads == critical_mark[u]) begin
              fail($sformatf("unit %0d waited %0d cycles behind units of its own class", u, cycle - wait_from[u]));
            end
            latency_count++;
          end
          if (word == 0 && block < MAX_BLOCKS && block_done_cycle[block] >= 0) begin
            if (cycle - block_done_cycle[block] < port_latency_min) begin
              port_latency_min = cycle - block_done_cycle[block];
            end
          end

          if (count[u] < 3) begin
            held[u][count[u]] = word;
            count[u]++;
          end
          words_checked++;
          wait_from[u] = -1;
          if (word == BLOCK_WORDS - 1) begin
            expect_word[u] = 0;
            expect_block[u] = block + UNITS;
          end else begin
            expect_word[u] = word + 1;
          end
        end

        // Consume the current word
        if (running[u]) begin
          cycles_left[u]--;
          if (cycles_left[u] == 0) begin
            int done;
            done = held[u][0];
            held[u][0] = held[u][1];
            held[u][1] = held[u][2];
            count[u]--;
            if (done == BLOCK_WORDS - 1) begin
              running[u] = 1'b0;
              blocks_checked++;
            end else if (count[u] == 0) begin
              fail($sformatf("unit %0d starved after word %0d", u, done));
              running[u] = 1'b0;
            end else begin
              cycles_left[u] = WORD_SAMPLES;
            end
          end
        end

        // Start a block, back to back when word 0 is present
        if (!running[u] && count[u] != 0) begin
          if (held[u][0] != 0) begin
            fail($sformatf("unit %0d would start a block at word %0d", u, held[u][0]));
          end
          running[u] = 1'b1;
          cycles_left[u] = WORD_SAMPLES;
          if (last_start[u] >= 0 && last_start[u] >= gap_from) begin
            int gap;
            gap = cycle - last_start[u];
            gap_min = (gap < gap_min) ? gap : gap_min;
            gap_max = (gap > gap_max) ? gap : gap_max;
            gap_count++;
          end
          last_start[u] = cycle;
          starts[u]++;
        end

        // Request while fewer than two words wait behind the current one, and hold back
        // word 0 while starts are held
        if (count[u] - int'(running[u]) < 2 && !(hold_starts && expect_word[u] == 0)) begin
          unit_request[u] <= 1'b1;
          if (wait_from[u] < 0) begin
            wait_from[u] = cycle + 1;
            critical_mark[u] = critical_loads;
          end
        end else begin
          unit_request[u] <= 1'b0;
          wait_from[u] = -1;
        end
      end

      // Keep the last four buffer counts
      for (int i = 3; i > 0; i--) begin
        count_history[u][i] = count_history[u][i - 1];
      end
      count_history[u][0] = count[u];
    end

    // Count the rows written in every bank. The history holds the least count after the edges one, two and
    // three cycles back; a word 0 loaded now was read at the edge two cycles back.
    bank_writes_history[2] = bank_writes_history[1];
    bank_writes_history[1] = bank_writes_history[0];
    bank_writes_history[0] = 1 << 30;
    for (int b = 0; b < 4; b++) begin
      if (u_scatter.bank_enable_q[b] && u_scatter.bank_write_q[b] && !u_scatter.clear_q) begin
        bank_writes[b]++;
      end
      if (u_scatter.clear_q) begin
        bank_writes[b] = 0;
      end
      bank_writes_history[0] = (bank_writes[b] < bank_writes_history[0]) ? bank_writes[b] : bank_writes_history[0];
    end

    // Check the free pointer and the ready that the scatter offered against the oldest word any unit still
    // needs. That word is the least next word of the units, taken after the loads up to three cycles back,
    // which is when the free pointer has seen it through its five-cycle tree.
    if (ready_valid && packed_ready !== ready_model) begin
      fail($sformatf("packed_ready %b, the model expects %b with %0d words pushed and word %0d the oldest",
                     packed_ready, ready_model, pushed_model, oldest_history[2]));
    end
    if (ready_valid && !u_scatter.clear_q && u_scatter.free_word_q !== 10'(oldest_history[2])) begin
      fail($sformatf("free pointer at word %0d, the oldest word still needed is %0d", u_scatter.free_word_q,
                     10'(oldest_history[2])));
    end
    oldest = 1 << 30;
    for (int u = 0; u < UNITS; u++) begin
      oldest = (BLOCK_STRIDE_WORDS * expect_block[u] + expect_word[u] < oldest)
               ? BLOCK_STRIDE_WORDS * expect_block[u] + expect_word[u] : oldest;
    end
    if (u_scatter.clear_q) begin
      ready_model = 1'b0;
      pushed_model = 0;
    end else begin
      ready_model = pushed_model - oldest_history[2] <= 512 - 3;
      pushed_model += int'(packed_valid);
    end
    ready_valid = units_on;
    oldest_history[2] = oldest_history[1];
    oldest_history[1] = oldest_history[0];
    oldest_history[0] = oldest;

    // Busy must hold while a complete block is not delivered
    if (units_on && !input_busy && !scatter_busy && !units_busy()) begin
      for (int u = 0; u < UNITS; u++) begin
        if (expect_block[u] < complete_blocks(samples.size())) begin
          fail($sformatf("all idle while unit %0d still lacks block %0d", u, expect_block[u]));
          break;
        end
      end
    end
  end

  // Wait some cycles. The scenario changes its signals at the falling edge, clear of every
  // process that runs on the rising one.
  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Start a stream after the clear
  task automatic start_stream(input int percent, input bit pattern);
    @(negedge clk);
    stream_clear = 1'b1;
    accepting = 1'b0;
    source_on = 1'b0;
    units_on = 1'b0;
    step(2);
    reset_models();
    units_on = 1'b1;
    step(3);
    stream_clear = 1'b0;
    step(2);
    valid_percent = percent;
    valid_pattern = pattern;
    accepting = 1'b1;
    source_on = 1'b1;
  endtask

  // Drop accept, at once or with the beat that completes a block, wait for the drain and
  // check that every complete block was delivered
  task automatic drain_stream(input bit at_block);
    int limit;
    int blocks;
    int words;
    @(negedge clk);
    if (at_block) begin
      stop_at_block = 1'b1;
      limit = 0;
      while (stop_at_block && limit < 3000) begin
        @(negedge clk);
        limit++;
      end
      if (stop_at_block) begin
        fail("no block completed while waiting to drop accept");
        stop_at_block = 1'b0;
      end
    end
    accepting = 1'b0;
    step(3);
    source_on = 1'b0;
    limit = 0;
    do begin
      @(negedge clk);
      limit++;
    end while ((input_busy || scatter_busy || units_busy()) && limit < 4000);
    if (limit >= 4000) begin
      fail("drain did not finish");
    end

    // Busy must cover every complete block from the first idle cycle on
    blocks = complete_blocks(samples.size());
    for (int u = 0; u < UNITS; u++) begin
      int next;
      next = u;
      while (next < blocks) begin
        next += UNITS;
      end
      if (expect_block[u] != next || expect_word[u] != 0) begin
        fail($sformatf("unit %0d stopped at block %0d word %0d, expected block %0d word 0",
                       u, expect_block[u], expect_word[u], next));
      end
    end
    $display("  stream of %0d samples: %0d complete blocks delivered", samples.size(), blocks);

    // Nothing more may arrive
    words = words_checked;
    step(40);
    if (words_checked != words) begin
      fail("load after the drain");
    end
  endtask

  // Run a stream with a source rate and a length, then drain it
  task automatic run_stream(input string name, input int percent, input bit pattern, input int length,
                            input bit at_block);
    $display("%s: valid %0d%%, %0d cycles", name, percent, length);
    start_stream(percent, pattern);
    step(length);
    drain_stream(at_block);
  endtask

  // Sustained input: every unit starts a block every 128 cycles
  task automatic run_sustained(input int length);
    $display("sustained: valid 100%%, %0d cycles", length);
    start_stream(100, 1'b0);
    gap_min = 1 << 30;
    gap_max = 0;
    gap_count = 0;
    gap_from = cycle + 1200;
    ready_low_cycles = 0;
    step(length);
    if (gap_count < 4 * UNITS) begin
      fail($sformatf("only %0d block gaps measured", gap_count));
    end else if (gap_min != BLOCK_STEPS || gap_max != BLOCK_STEPS) begin
      fail($sformatf("block starts %0d to %0d cycles apart, expected %0d", gap_min, gap_max, BLOCK_STEPS));
    end
    $display("  %0d block gaps measured, %0d to %0d cycles; ready low %0d of %0d cycles",
             gap_count, gap_min, gap_max, ready_low_cycles, length);
    gap_from = 1 << 30;
    drain_stream(1'b1);
  endtask

  // Nominal input of 0.75 samples per cycle per unit
  task automatic run_nominal(input int length);
    int first_starts;
    int total;
    $display("nominal: %0d beats in 8 cycles, %0d cycles", UNITS, length);
    start_stream(0, 1'b1);
    step(1000);
    first_starts = 0;
    for (int u = 0; u < UNITS; u++) begin
      first_starts += starts[u];
    end
    step(length);
    total = 0;
    for (int u = 0; u < UNITS; u++) begin
      total += starts[u];
    end
    total -= first_starts;
    $display("  %0d blocks started in %0d cycles, %0d expected from the input rate",
             total, length, length * 6 * UNITS / 8 / DECIDED_STEPS);
    if (total < length * 6 * UNITS / 8 / DECIDED_STEPS - UNITS) begin
      fail("units fell behind a nominal input");
    end
    drain_stream(1'b0);
  endtask

  // Units stop starting blocks, so the banks fill up to the window and no further
  task automatic run_hold();
    int fill;
    int least;
    $display("hold: units stop taking new blocks, valid 100%%");
    start_stream(100, 1'b0);
    step(300);
    hold_starts = 1'b1;
    step(1500);
    least = 1 << 30;
    for (int u = 0; u < UNITS; u++) begin
      int next;
      next = BLOCK_STRIDE_WORDS * expect_block[u] + expect_word[u];
      least = (next < least) ? next : least;
    end
    fill = samples.size() / WORD_SAMPLES - least;
    $display("  %0d words buffered ahead of the oldest unread word", fill);
    if (fill != 512) begin
      fail($sformatf("%0d words buffered, expected 512", fill));
    end
    hold_starts = 1'b0;
    step(1500);
    drain_stream(1'b0);
  endtask

  // Core reset in the middle of a stream
  task automatic run_reset();
    $display("reset: core reset in the middle of a stream");
    start_stream(90, 1'b0);
    step(700 + $urandom_range(200));
    @(negedge clk);
    rst = 1'b1;
    stream_clear = 1'b1;
    accepting = 1'b0;
    units_on = 1'b0;
    source_on = 1'b0;
    step(1);
    if (west_in_ready) begin
      fail("ready high in reset");
    end
    step(4);
    rst = 1'b0;
    step(2);
    if (scatter_load != '0 || packed_valid || input_busy) begin
      fail("activity after reset");
    end
  endtask

  // Scenario
  initial begin
    errors = 0;
    arbiter_checks = 0;
    ready_valid = 1'b0;
    oldest_history = '{default: 0};
    pushed_model = 0;
    words_checked = 0;
    blocks_checked = 0;
    latency_max = 0;
    critical_loads = 0;
    latency_count = 0;
    port_latency_min = 1 << 30;
    gap_from = 1 << 30;
    gap_min = 1 << 30;
    gap_max = 0;
    source_on = 1'b0;
    units_on = 1'b0;
    hold_starts = 1'b0;
    reset_models();
    $display("mlse_scatter_tb: %0d units", UNITS);

    step(6);
    rst = 1'b0;

    run_stream("short", 90, 1'b0, 15, 1'b0);
    run_stream("one block", 100, 1'b0, 22, 1'b0);
    run_stream("random", 60, 1'b0, 3000, 1'b1);
    run_stream("slow", 5, 1'b0, 3000, 1'b1);
    run_sustained(8000);
    run_stream("random", 85, 1'b0, 4000, 1'b0);
    run_nominal(6000);
    run_reset();
    run_hold();
    run_stream("random", 95, 1'b0, 2500, 1'b1);
    for (int i = 0; i < 4; i++) begin
      run_stream("random", 10 + $urandom_range(90), 1'b0, 100 + $urandom_range(900), 1'($urandom_range(1)));
    end

    $display("%0d words and %0d blocks checked, %0d loads against the arbiter model", words_checked, blocks_checked,
             arbiter_checks);
    $display("request-to-load latency inside a block: at most %0d cycles over %0d words",
             latency_max, latency_count);
    $display("last beat of a block to its word 0 load: at least %0d cycles", port_latency_min);
    $display("%0d passed, %0d failed", blocks_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
