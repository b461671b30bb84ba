// Decoder unit testbench

`timescale 1ns / 1ps

module mlse_unit_tb;

  import mlse_model_pkg::*;

  // The unit under test takes every UNITS-th block of the stream, starting at block UNIT
  localparam int UNITS = mlse_pkg::NUM_UNITS;
  localparam int UNIT = 1;
  localparam int TAGS = 42;
  localparam int BLOCK_WORDS = 16;
  localparam int FIRST_WORD = 2;

  int   blocks_per_stream;
  int   streams;
  int   gap_percent;
  int   pipeline;
  int   max_others;
  int   max_accept_delay;
  int   channel_percent;
  real  period_ns;

  logic clk;
  logic rst;
  logic scan_en;
  logic stream_clear;
  logic table_strobe;
  logic [5:0] table_index;
  logic [7:0] table_value;
  logic word_request;
  logic word_load;
  logic word_first;
  logic [5:0] word_tag;
  logic [63:0] word_data;
  logic sv_valid;
  logic [4:0] sv_addr;
  logic [63:0] sv_data;
  logic sv_accept;
  logic job_valid;
  logic job_slot;
  logic [1:0] job_state;
  logic [5:0] job_tag;
  logic busy;

  // Stream under test
  table_t e;
  table_t f1;
  table_t f2;
  byte    samples [$];
  bit     gapped [$];
  int     words_loaded;
  int     jobs_done;
  int     stream_blocks;

  // Survivor words as accepted
  logic [63:0] received [BLOCK_WORDS];
  bit          have_word [BLOCK_WORDS];
  int          next_word;
  logic        expected_slot;
  longint      word2_cycle [$];

  longint cycle;
  int     errors;
  int     checks;

  mlse_unit dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stream_clear (stream_clear),
    .table_strobe (table_strobe),
    .table_index  (table_index),
    .table_value  (table_value),
    .word_request (word_request),
    .word_load    (word_load),
    .word_first   (word_first),
    .word_tag     (word_tag),
    .word_data    (word_data),
    .sv_valid     (sv_valid),
    .sv_addr      (sv_addr),
    .sv_data      (sv_data),
    .sv_accept    (sv_accept),
    .job_valid    (job_valid),
    .job_slot     (job_slot),
    .job_state    (job_state),
    .job_tag      (job_tag),
    .busy         (busy)
  );

  // Report a mismatch
  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Clock
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check that both gated clocks rise only with the core clock
  always @(posedge dut.data_clk) begin
    if (clk !== 1'b1) begin
      fail("data clock rose without the core clock");
    end
  end

  always @(posedge dut.table_clk) begin
    if (clk !== 1'b1) begin
      fail("table clock rose without the core clock");
    end
  end

  // Fill E freely and F1, F2 with 32 distinct nonzero entries
  task automatic make_tables();
    byte pool [$];
    for (int v = -128; v < 128; v++) begin
      if (v != 0) begin
        pool.push_back(byte'(v));
      end
    end
    pool.shuffle();
    for (int i = 0; i < 16; i++) begin
      e[i] = byte'($urandom);
      f1[i] = pool[i];
      f2[i] = pool[16 + i];
    end
  endtask

  // Make the samples, either uniform or from a random symbol sequence through the channel
  task automatic make_samples(int count, bit channel);
    int symbols [$];
    int level;
    samples.delete();
    for (int t = 0; t < count + 5; t++) begin
      symbols.push_back($urandom_range(0, 3));
    end
    for (int t = 0; t < count; t++) begin
      if (channel) begin
        level = int'(e[4 * symbols[t + 5] + symbols[t + 4]]) + int'(f1[4 * symbols[t + 3] + symbols[t + 2]])
                + int'(f2[4 * symbols[t + 1] + symbols[t]]) + $urandom_range(0, 40) - 20;
        if (level > 127) begin
          level = 127;
        end
        if (level < -128) begin
          level = -128;
        end
        samples.push_back(byte'(level));
      end else begin
        samples.push_back(byte'($urandom));
      end
    end
  endtask

  // Final-metric cases of the start-state stream: last sample, the state it must pick and the least metric
  // after step 126. Levels 0, 10, 41 and -31 give a tie of states 0 and 1 at 5, state 2 one below state 1 at 26
  // and state 3 one below state 0 at -16; a base of 1008 puts the two compared metrics at 1023 and 1024.
  localparam int START_CASES = 6;
  localparam byte START_LEVEL [4] = '{0, 10, 41, -31};
  localparam byte START_LAST [START_CASES] = '{5, 26, -16, 5, 26, -16};
  localparam int START_PICK [START_CASES] = '{0, 2, 3, 0, 2, 3};
  localparam int START_BASE [START_CASES] = '{1019, 1008, 1008, 300, 517, 64};

  bit start_state;

  // Make E depend on the new symbol only and clear F1 and F2, so that every state's metric is the least metric of
  // the step before plus its own branch metric
  task automatic make_start_tables();
    for (int i = 0; i < 16; i++) begin
      e[i] = START_LEVEL[i / 4];
      f1[i] = 0;
      f2[i] = 0;
    end
  endtask

  // Fill each block of the unit so that its least metric after step 126 is the case's base, from samples
  // 0 to 15 below level 0, then end the block with the case's last sample
  task automatic make_start_samples(int count, int blocks);
    int left;
    int first;
    int take;
    samples.delete();
    for (int t = 0; t < count; t++) begin
      samples.push_back(byte'($urandom_range(0, 15)));
    end
    for (int j = 0; j < blocks; j++) begin
      first = 96 * (UNIT + UNITS * j);
      left = START_BASE[j % START_CASES];
      for (int n = 0; n < 127; n++) begin
        take = (left > 15 * (126 - n)) ? left - 15 * (126 - n) : $urandom_range(0, left < 15 ? left : 15);
        if (n == 126) begin
          take = left;
        end
        samples[first + n] = byte'(-take);
        left -= take;
      end
      samples[first + 127] = START_LAST[j % START_CASES];
    end
  endtask

  // Copy the tables over the table bus, one entry per cycle as control does
  task automatic load_tables();
    for (int i = 0; i < 48; i++) begin
      @(negedge clk);
      table_strobe = 1'b1;
      table_index = 6'(i);
      table_value = i < 16 ? e[i] : (i < 32 ? f1[i - 16] : f2[i - 32]);
    end
    @(negedge clk);
    table_strobe = 1'b0;
    table_index = 6'($urandom);
    table_value = 8'($urandom);
  endtask

  // Return word w of block j of this unit
  function automatic logic [63:0] block_word(int j, int w);
    logic [63:0] word;
    int first;
    first = 96 * (UNIT + UNITS * j) + 8 * w;
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = samples[first + i];
    end
    return word;
  endfunction

  // Serve the unit's words as the scatter does: one grant at a time, each grant after at most seven
  // grants to other units, and the word loaded a fixed number of cycles after its grant
  // A gapped block may also get its word 1 late, which the unit must wait for before it starts the block
  task automatic serve(int blocks, int gap_chance);
    longint granted;
    int others;
    int gap;
    int late;
    granted = cycle;
    @(negedge clk);
    for (int j = 0; j < blocks; j++) begin
      gap = 0;
      late = 0;
      if ($urandom_range(1, 100) <= gap_chance) begin
        gap = $urandom_range(1, 200);
        if ($urandom_range(0, 1) == 1) begin
          late = $urandom_range(10, 40);
        end
      end
      gapped.push_back(gap != 0);
      repeat (gap) @(negedge clk);
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        others = $urandom_range(0, 1) == 0 ? max_others : $urandom_range(0, max_others);
        if (w == 1) begin
          others += late;
        end
        while (!word_request || cycle < granted + 1 + others) begin
          @(negedge clk);
        end
        granted = cycle;
        repeat (pipeline) @(negedge clk);
        word_load = 1'b1;
        word_first = w == 0;
        word_tag = 6'((UNIT + UNITS * j) % TAGS);
        word_data = block_word(j, w);
        words_loaded++;
        @(negedge clk);
        word_load = 1'b0;
        word_first = 1'($urandom);
        word_tag = 6'($urandom);
        word_data = {$urandom, $urandom};
      end
    end
  endtask

  // Check a finished block against the model
  task automatic check_job();
    int j;
    int k;
    block_t x;
    trace_t trace;
    decided_t decided;
    logic [1:0] state;
    logic [1:0] traced [128];
    int mismatches;

    j = jobs_done;
    k = UNIT + UNITS * j;
    if (j >= stream_blocks) begin
      fail("job without a block");
      return;
    end
    for (int n = 0; n < 128; n++) begin
      x[n] = samples[96 * k + n];
    end
    trace = decode_trace(x, e, f1, f2);
    decided = decode_block(x, e, f1, f2);

    if (job_slot !== expected_slot) begin
      fail($sformatf("block %0d: job slot %b, expected %b", k, job_slot, expected_slot));
    end
    if (job_tag !== 6'(k % TAGS)) begin
      fail($sformatf("block %0d: job tag %0d, expected %0d", k, job_tag, k % TAGS));
    end
    if (start_state && trace.start != 2'(START_PICK[j % START_CASES])) begin
      fail($sformatf("block %0d: the model picks start state %0d, the case needs %0d", k, trace.start,
                     START_PICK[j % START_CASES]));
    end
    if (job_state !== trace.start) begin
      fail($sformatf("block %0d: start state %0d, expected %0d", k, job_state, trace.start));
    end

    // Compare every decision of every written word
    mismatches = 0;
    for (int w = FIRST_WORD; w < BLOCK_WORDS; w++) begin
      if (!have_word[w]) begin
        fail($sformatf("block %0d: word %0d missing at the job", k, w));
        continue;
      end
      for (int i = 0; i < 8; i++) begin
        for (int s = 0; s < 4; s++) begin
          if (received[w][2*(4*i+s) +: 2] !== trace.decision[8*w+i][s]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("block %0d: step %0d state %0d decision %0d, expected %0d", k, 8*w+i, s,
                             received[w][2*(4*i+s) +: 2], trace.decision[8*w+i][s]));
            end
          end
        end
      end
    end

    // Trace back through the received words and compare the decided symbols
    state = job_state;
    for (int n = 127; n >= FIRST_WORD * 8; n--) begin
      traced[n] = state;
      state = received[n / 8][2*(4*(n % 8)+state) +: 2];
    end
    for (int i = 0; i < 96; i++) begin
      if (traced[16 + i] !== decided[i]) begin
        fail($sformatf("block %0d: decided symbol of step %0d is %0d, expected %0d", k, 16 + i,
                       traced[16 + i], decided[i]));
        break;
      end
    end

    checks++;
    $display("cycle %0d: block %0d tag %0d slot %0d start %0d checked (%0d decision mismatches)", cycle, k,
             job_tag, job_slot, job_state, mismatches);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      have_word[w] = 1'b0;
    end
    next_word = FIRST_WORD;
    expected_slot = !expected_slot;
    jobs_done++;
  endtask

  // Accept survivor words after a random delay and check jobs and busy
  initial begin
    int accept_wait;
    bit previous_job;
    bit previous_valid;
    accept_wait = -1;
    previous_job = 1'b0;
    previous_valid = 1'b0;
    sv_accept = 1'b0;
    forever begin
      @(negedge clk);
      if (rst || stream_clear) begin
        sv_accept = 1'b0;
        accept_wait = -1;
        previous_job = 1'b0;
        previous_valid = 1'b0;
        continue;
      end

      // Survivor words
      if (sv_valid) begin
        if (!previous_valid && sv_addr[3:0] == 4'd2) begin
          word2_cycle.push_back(cycle);
        end
        if (accept_wait < 0) begin
          accept_wait = $urandom_range(0, max_accept_delay);
        end
        if (accept_wait == 0) begin
          sv_accept = 1'b1;
          accept_wait = -1;
          if (sv_addr !== {expected_slot, 4'(next_word)}) begin
            fail($sformatf("survivor address %h, expected slot %b word %0d", sv_addr, expected_slot, next_word));
          end
          received[sv_addr[3:0]] = sv_data;
          have_word[sv_addr[3:0]] = 1'b1;
          next_word++;
        end else begin
          sv_accept = 1'b0;
          accept_wait--;
        end
      end else begin
        sv_accept = 1'($urandom_range(0, 3) == 0);
      end
      previous_valid = sv_valid && !sv_accept;

      // Jobs
      if (job_valid) begin
        if (previous_job) begin
          fail("job_valid longer than one cycle");
        end
        check_job();
      end
      previous_job = job_valid;

      // Busy while any loaded block is unfinished, and through the job cycle
      if ((words_loaded > BLOCK_WORDS * jobs_done || job_valid) && !busy) begin
        fail("busy low with a block in the unit");
      end
    end
  end

  // Check that blocks without a gap before them ran back to back
  task automatic check_spacing(int blocks);
    if (word2_cycle.size() != blocks) begin
      fail($sformatf("%0d word-2 completions for %0d blocks", word2_cycle.size(), blocks));
      return;
    end
    for (int j = 1; j < blocks; j++) begin
      if (!gapped[j] && word2_cycle[j] - word2_cycle[j - 1] != 128) begin
        fail($sformatf("block %0d started %0d cycles after the previous one, expected 128", j,
                       word2_cycle[j] - word2_cycle[j - 1]));
      end
    end
  endtask

  // Clear the stream, copy new tables and make new samples
  task automatic start_stream(int blocks);
    bit channel;
    stream_clear = 1'b1;
    jobs_done = 0;
    words_loaded = 0;
    stream_blocks = blocks;
    expected_slot = 1'b0;
    next_word = FIRST_WORD;
    gapped.delete();
    word2_cycle.delete();
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      have_word[w] = 1'b0;
    end
    channel = $urandom_range(1, 100) <= channel_percent;
    if (start_state) begin
      make_start_tables();
      make_start_samples(96 * (UNIT + UNITS * (blocks - 1)) + 128, blocks);
    end else begin
      make_tables();
      make_samples(96 * (UNIT + UNITS * (blocks - 1)) + 128, channel);
    end
    repeat (3) @(negedge clk);
    if (busy) begin
      fail("busy during stream clear");
    end
    load_tables();
    @(negedge clk);
    stream_clear = 1'b0;
    $display("cycle %0d: stream of %0d blocks, %s samples, load %0d cycles after grant", cycle, blocks,
             start_state ? "start-state" : (channel ? "channel" : "uniform"), pipeline);
  endtask

  // Run the streams
  initial begin
    int wait_cycles;
    int abort_cycles;
    int aborted_checks;
    bit abort;
    bit by_reset;

    blocks_per_stream = 6;
    streams = 2;
    gap_percent = 30;
    pipeline = 0;
    max_others = 7;
    max_accept_delay = 6;
    channel_percent = 50;
    void'($value$plusargs("blocks=%d", blocks_per_stream));
    void'($value$plusargs("streams=%d", streams));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("pipeline=%d", pipeline));
    void'($value$plusargs("max_others=%d", max_others));
    if (pipeline == 0) begin
      pipeline = $urandom_range(1, 7);
    end
    void'($value$plusargs("max_accept_delay=%d", max_accept_delay));
    void'($value$plusargs("channel_percent=%d", channel_percent));
    abort = 1'b1;
    void'($value$plusargs("abort=%d", abort));
    start_state = $test$plusargs("start_state");

    cycle = 0;
    errors = 0;
    checks = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    stream_clear = 1'b1;
    table_strobe = 1'b0;
    table_index = '0;
    table_value = '0;
    word_load = 1'b0;
    word_first = 1'b0;
    word_tag = '0;
    word_data = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    aborted_checks = 0;

    // Break off a stream in mid-block, once by a core reset and once by a stream clear
    if (abort) begin
      for (int cut = 0; cut < 2; cut++) begin
        start_stream(blocks_per_stream);
        abort_cycles = $urandom_range(200, 600);
        fork
          serve(blocks_per_stream, gap_percent);
          repeat (abort_cycles) @(negedge clk);
        join_any
        disable fork;
        word_load = 1'b0;
        by_reset = cut == 0;
        if (by_reset) begin
          $display("cycle %0d: stream broken off by reset after %0d jobs", cycle, jobs_done);
          rst = 1'b1;
        end else begin
          $display("cycle %0d: stream broken off by stream clear after %0d jobs", cycle, jobs_done);
          stream_clear = 1'b1;
        end
        repeat (2) @(negedge clk);
        if (busy || sv_valid || job_valid) begin
          fail("unit still busy after reset or stream clear");
        end
        rst = 1'b0;
        aborted_checks = checks;
      end

      // Tables change only on a strobe, also while reset opens their clock gate with a stale index on the bus
      for (int r = 0; r < 3; r++) begin
        @(negedge clk);
        table_strobe = 1'b0;
        table_index = 6'(16 * r + $urandom_range(0, 15));
        table_value = 8'($urandom);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        for (int i = 0; i < 16; i++) begin
          if (dut.table_e[i] !== e[i] || dut.table_f1[i] !== f1[i] || dut.table_f2[i] !== f2[i]) begin
            fail($sformatf("table entry %0d changed in reset with index %0d on the bus", i, table_index));
            break;
          end
        end
      end
    end

    for (int stream = 0; stream < streams; stream++) begin
      start_stream(blocks_per_stream);

      // Feed the blocks and wait for their jobs, the first stream back to back
      serve(blocks_per_stream, stream == 0 ? 0 : gap_percent);
      wait_cycles = 0;
      while (jobs_done < blocks_per_stream && wait_cycles < 1000) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (jobs_done < blocks_per_stream) begin
        fail($sformatf("stream %0d: %0d of %0d jobs", stream, jobs_done, blocks_per_stream));
      end
      @(negedge clk);
      if (busy) begin
        fail("busy after the last job");
      end
      check_spacing(blocks_per_stream);
    end

    if (errors == 0 && checks == aborted_checks + streams * blocks_per_stream) begin
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checks, errors);
      $display("BENCH FAIL");
      $error("unit bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
