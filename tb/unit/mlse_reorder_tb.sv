// Output reorder testbench

module mlse_reorder_tb;

  localparam int SLOTS = 42;
  localparam int MAX_BLOCKS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stream_clear = 1'b0;

  logic [1:0]       ob_request = '0;
  logic [1:0][5:0]  ob_tag;
  logic [1:0][1:0]  ob_word;
  logic [1:0][63:0] ob_data;
  logic [1:0]       ob_grant;
  logic             west_dec_valid;
  logic [11:0]      west_dec_data;
  logic             east_dec_valid;
  logic [11:0]      east_dec_data;
  logic             busy;

  // Values for the next cycle
  logic             rst_next;
  logic             clear_next;
  logic [1:0]       request_next;
  logic [1:0][5:0]  tag_next;
  logic [1:0][1:0]  word_next;
  logic [1:0][63:0] data_next;

  // Stream and engine models
  logic [2:0][63:0] block_data [MAX_BLOCKS];
  int               release_time [MAX_BLOCKS];
  int               order [2][$];
  int               engine_word [2];
  int               engine_block [2];
  int               engine_wait [2];
  int               stream_blocks;
  int               stop_after_word;
  int               held_block;
  bit               engines_on;
  bit               release_held;
  bit               back_to_back;
  int               request_wait [2];
  int               max_request_wait;

  // Engine arbitration
  logic last_granted;
  int   both_granted;

  // Scoreboard
  int cycle;
  int errors;
  int beats_checked;
  int blocks_out;
  int blocks_written;
  int beat_index;
  int first_beat_cycle;
  int last_beat_cycle;
  int read_cycle;
  int latency;

  mlse_reorder u_dut (
    .clk            (clk),
    .rst            (rst),
    .stream_clear   (stream_clear),
    .ob_request     (ob_request),
    .ob_tag         (ob_tag),
    .ob_word        (ob_word),
    .ob_data        (ob_data),
    .ob_grant       (ob_grant),
    .west_dec_valid (west_dec_valid),
    .west_dec_data  (west_dec_data),
    .east_dec_valid (east_dec_valid),
    .east_dec_data  (east_dec_data),
    .busy           (busy)
  );

  always #5 clk = !clk;

  // Make a stream whose blocks finish out of order
  // Block k goes to engine (k mod 6) mod 2 and finishes near k * spacing, give or take jitter cycles.
  task automatic make_stream(int count, int spacing, int jitter, int hold);
    int base;
    int k;
    int e;
    int position;
    base = cycle + 8;
    stream_blocks = count;
    held_block = hold;
    engines_on = 1'b1;
    for (int engine = 0; engine < 2; engine++) begin
      order[engine].delete();
      engine_word[engine] = 3;
      engine_wait[engine] = 0;
    end
    for (k = 0; k < count; k++) begin
      block_data[k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      release_time[k] = base + k * spacing + $urandom_range(jitter);
      if (k == hold) begin
        release_time[k] = 1 << 30;
      end
      e = (k % 6) % 2;
      position = order[e].size();
      while (position > 0 && release_time[order[e][position-1]] > release_time[k]) begin
        position--;
      end
      order[e].insert(position, k);
    end
    blocks_out = 0;
    blocks_written = 0;
    beat_index = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
  endtask

  // Plan the engine side of the next cycle
  task automatic step_engines();
    int k;
    request_next = ob_request;
    tag_next = ob_tag;
    word_next = ob_word;
    data_next = ob_data;
    for (int e = 0; e < 2; e++) begin
      if (ob_request[e] && !ob_grant[e]) begin
        request_wait[e]++;
        if (request_wait[e] > max_request_wait) begin
          max_request_wait = request_wait[e];
        end
      end
      if (ob_request[e] && ob_grant[e]) begin
        request_next[e] = 1'b0;
        request_wait[e] = 0;
        engine_word[e]--;
        if (engine_word[e] == 0) begin
          void'(order[e].pop_front());
          engine_word[e] = 3;
          blocks_written++;
        end
        engine_wait[e] = back_to_back ? 0 : $urandom_range(2);
      end else if (!ob_request[e] && engine_wait[e] > 0) begin
        engine_wait[e]--;
        continue;
      end
      if (engines_on && !request_next[e] && order[e].size() != 0) begin
        k = order[e][0];
        if (k == held_block && release_held && blocks_written == stream_blocks - 1) begin
          release_time[k] = cycle;
        end
        if (cycle >= release_time[k] && k - SLOTS < blocks_out && engine_word[e] - 1 > stop_after_word) begin
          request_next[e] = 1'b1;
          tag_next[e] = 6'(k % SLOTS);
          word_next[e] = 2'(engine_word[e] - 1);
          data_next[e] = block_data[k][engine_word[e] - 1];
        end
      end
    end
  endtask

  // Check ports and handshakes in this cycle
  task automatic monitor();
    logic [11:0]  expected_beat;
    logic [191:0] block_bits;

    if (ob_grant != (ob_grant & ob_request) || ob_grant == 2'b11) begin
      $error("bad grant %b for requests %b", ob_grant, ob_request);
      errors++;
    end

    // Both engines requesting: the one not granted last goes first
    if (rst || stream_clear) begin
      last_granted = 1'b1;
    end else if (ob_request == 2'b11 && ob_grant != 2'b00) begin
      both_granted++;
      if (ob_grant[last_granted]) begin
        $error("both engines request and engine %0d is granted again", last_granted);
        errors++;
      end
    end
    if (!rst && !stream_clear && ob_grant != 2'b00) begin
      last_granted = ob_grant[1];
    end

    if (west_dec_valid != east_dec_valid || (west_dec_valid && west_dec_data != east_dec_data)) begin
      $error("west beat %b/%h and east beat %b/%h differ", west_dec_valid, west_dec_data, east_dec_valid,
             east_dec_data);
      errors++;
    end
    if (rst && (west_dec_valid || east_dec_valid)) begin
      $error("decision valid during reset");
      errors++;
    end

    if (u_dut.read_go && read_cycle < 0) begin
      read_cycle = cycle;
    end
    if (west_dec_valid) begin
      if (latency < 0 && read_cycle >= 0) begin
        latency = cycle - read_cycle;
      end
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      if (blocks_out >= stream_blocks) begin
        $error("beat %h after the end of the stream", west_dec_data);
        errors++;
      end else begin
        block_bits = block_data[blocks_out];
        expected_beat = block_bits[12*beat_index +: 12];
        if (west_dec_data != expected_beat) begin
          $error("block %0d beat %0d: %h, expected %h", blocks_out, beat_index, west_dec_data, expected_beat);
          errors++;
        end
        beats_checked++;
        beat_index++;
        if (beat_index == 16) begin
          beat_index = 0;
          blocks_out++;
        end
      end
    end

    if (west_dec_valid && !busy) begin
      $error("busy low with a beat on the ports");
      errors++;
    end
    if (!rst && !stream_clear && blocks_written > blocks_out && !busy) begin
      $error("busy low with %0d blocks waiting", blocks_written - blocks_out);
      errors++;
    end
  endtask

  // Inputs change at the falling edge and are sampled a little later, so both simulators see the
  // same order; values planned from one cycle take effect in the next.
  task automatic tick();
    @(negedge clk);
    rst = rst_next;
    stream_clear = clear_next;
    ob_request = request_next;
    ob_tag = tag_next;
    ob_word = word_next;
    ob_data = data_next;
    #1;
    cycle++;
    monitor();
    step_engines();
  endtask

  task automatic drain(string name, int limit);
    int stop;
    stop = cycle + limit;
    while ((blocks_out < stream_blocks || busy) && cycle < stop) begin
      tick();
    end
    if (blocks_out != stream_blocks || busy) begin
      $error("%s: %0d of %0d blocks out, busy %b", name, blocks_out, stream_blocks, busy);
      errors++;
    end
    $display("%s: %0d blocks, %0d beats checked, errors %0d, cycle %0d", name, blocks_out, beats_checked, errors,
             cycle);
  endtask

  task automatic clear_stream();
    engines_on = 1'b0;
    request_wait = '{0, 0};
    blocks_written = 0;
    blocks_out = 0;
    beat_index = 0;
    clear_next = 1'b1;
    request_next = '0;
    repeat (2) begin
      tick();
    end
    clear_next = 1'b0;
    tick();
  endtask

  initial begin
    real rate;
    rst_next = 1'b1;
    clear_next = 1'b0;
    request_next = '0;
    tag_next = '0;
    word_next = '0;
    data_next = '0;
    cycle = 0;
    errors = 0;
    beats_checked = 0;
    stop_after_word = -1;
    engines_on = 1'b1;
    release_held = 1'b1;
    back_to_back = 1'b0;
    request_wait = '{0, 0};
    max_request_wait = 0;
    last_granted = 1'b1;
    both_granted = 0;
    stream_blocks = 0;
    held_block = -1;
    read_cycle = -1;
    latency = -1;
    $display("reorder test, first random %0d", $urandom_range(999));

    repeat (4) begin
      tick();
    end
    rst_next = 1'b0;
    clear_next = 1'b1;
    tick();
    clear_next = 1'b0;
    tick();

    // First block after idle gives the read-to-port latency
    $display("phase 1: single block from idle");
    make_stream(1, 0, 0, -1);
    drain("phase 1", 200);
    $display("OB read to port beat: %0d cycles", latency);

    // Out-of-order completions at the full output rate
    $display("phase 2: out-of-order blocks every 16 cycles");
    clear_stream();
    make_stream(300, 16, 120, -1);
    drain("phase 2", 20000);
    rate = 6.0 * 300 * 16 / (last_beat_cycle - first_beat_cycle + 1);
    $display("phase 2 output rate: %.3f symbols per cycle", rate);

    // Hold the first block back, then release a full buffer
    $display("phase 3: 41 blocks waiting behind the first");
    clear_stream();
    make_stream(41, 3, 40, 0);
    drain("phase 3", 5000);
    rate = 6.0 * 41 * 16 / (last_beat_cycle - first_beat_cycle + 1);
    $display("phase 3 burst rate: %.3f symbols per cycle over %0d cycles", rate,
             last_beat_cycle - first_beat_cycle + 1);
    if (rate < 5.9) begin
      $error("burst rate %.3f below 5.9 symbols per cycle", rate);
      errors++;
    end

    // Reset in mid-stream
    $display("phase 4: reset while beats flow");
    clear_stream();
    make_stream(60, 10, 60, -1);
    while (blocks_out < 8) begin
      tick();
    end
    repeat ($urandom_range(10)) begin
      tick();
    end
    rst_next = 1'b1;
    engines_on = 1'b0;
    request_next = '0;
    repeat (5) begin
      tick();
    end
    rst_next = 1'b0;
    clear_next = 1'b1;
    tick();
    if (busy) begin
      $error("busy after reset");
      errors++;
    end
    clear_next = 1'b0;
    make_stream(40, 12, 50, -1);
    drain("phase 4", 5000);

    // Waiting and partly written blocks dropped by a stream clear
    $display("phase 5: stream clear with blocks waiting");
    make_stream(6, 4, 0, -1);
    stop_after_word = 0;
    repeat (60) begin
      tick();
    end
    if (west_dec_valid || busy) begin
      $error("output or busy from blocks without word 0");
      errors++;
    end
    stop_after_word = -1;
    clear_stream();
    release_held = 1'b0;
    make_stream(8, 4, 0, 0);
    repeat (100) begin
      tick();
    end
    if (west_dec_valid || !busy || blocks_written != 7) begin
      $error("blocks behind a missing one: %0d written, busy %b", blocks_written, busy);
      errors++;
    end
    release_held = 1'b1;
    clear_stream();
    if (busy) begin
      $error("busy after stream clear");
      errors++;
    end
    make_stream(120, 16, 200, -1);
    drain("phase 5", 10000);

    // Engines that offer words back to back test the write arbitration
    $display("phase 6: engines writing back to back");
    clear_stream();
    back_to_back = 1'b1;
    max_request_wait = 0;
    make_stream(41, 0, 0, -1);
    drain("phase 6", 5000);
    back_to_back = 1'b0;
    $display("phase 6: longest wait for a grant %0d cycles, %0d grants so far with both engines requesting",
             max_request_wait, both_granted);
    if (max_request_wait > 4) begin
      $error("an engine waited %0d cycles for a grant", max_request_wait);
      errors++;
    end
    if (both_granted == 0) begin
      $error("the engines never requested together");
      errors++;
    end

    // A core reset alone, without a stream clear, drops the waiting blocks and the beats in flight
    $display("phase 7: core reset without a stream clear");
    clear_stream();
    make_stream(40, 8, 30, -1);
    while (blocks_out < 4) begin
      tick();
    end
    repeat ($urandom_range(8)) begin
      tick();
    end
    rst_next = 1'b1;
    engines_on = 1'b0;
    request_next = '0;
    repeat (4) begin
      tick();
    end
    rst_next = 1'b0;
    stream_blocks = blocks_out;
    blocks_written = blocks_out;
    beat_index = 0;
    repeat (80) begin
      tick();
    end
    if (busy) begin
      $error("busy after a core reset without a stream clear");
      errors++;
    end
    $display("phase 7: %0d blocks out before the reset, none after", blocks_out);
    clear_stream();
    make_stream(40, 12, 50, -1);
    drain("phase 7", 5000);

    if (beats_checked == 0) begin
      errors++;
    end
    $display("%0d passed, %0d failed", beats_checked, errors);
    if (errors != 0) begin
      $fatal(1, "reorder test failed");
    end
    $finish;
  end

endmodule
