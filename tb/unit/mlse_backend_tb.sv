// Traceback and reorder testbench

module mlse_backend_tb;

  import mlse_traceback_ref_pkg::*;

  parameter int NUM_UNITS = 6;
  parameter int BLOCKS = 240;

  localparam int UNITS_EVEN = (NUM_UNITS + 1) / 2;
  localparam int UNITS_ODD = NUM_UNITS / 2;
  localparam int MAX_BLOCKS = 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stream_clear = 1'b0;

  logic [NUM_UNITS-1:0]       sv_valid = '0;
  logic [NUM_UNITS-1:0][4:0]  sv_addr;
  logic [NUM_UNITS-1:0][63:0] sv_data;
  logic [NUM_UNITS-1:0]       sv_accept;
  logic [NUM_UNITS-1:0]       job_valid = '0;
  logic [NUM_UNITS-1:0]       job_slot;
  logic [NUM_UNITS-1:0][1:0]  job_state;
  logic [NUM_UNITS-1:0][5:0]  job_tag;

  logic [UNITS_EVEN-1:0]       even_sv_valid;
  logic [UNITS_EVEN-1:0][4:0]  even_sv_addr;
  logic [UNITS_EVEN-1:0][63:0] even_sv_data;
  logic [UNITS_EVEN-1:0]       even_sv_accept;
  logic [UNITS_EVEN-1:0]       even_job_valid;
  logic [UNITS_EVEN-1:0]       even_job_slot;
  logic [UNITS_EVEN-1:0][1:0]  even_job_state;
  logic [UNITS_EVEN-1:0][5:0]  even_job_tag;
  logic [UNITS_ODD-1:0]        odd_sv_valid;
  logic [UNITS_ODD-1:0][4:0]   odd_sv_addr;
  logic [UNITS_ODD-1:0][63:0]  odd_sv_data;
  logic [UNITS_ODD-1:0]        odd_sv_accept;
  logic [UNITS_ODD-1:0]        odd_job_valid;
  logic [UNITS_ODD-1:0]        odd_job_slot;
  logic [UNITS_ODD-1:0][1:0]   odd_job_state;
  logic [UNITS_ODD-1:0][5:0]   odd_job_tag;

  logic [1:0]       ob_request;
  logic [1:0][5:0]  ob_tag;
  logic [1:0][1:0]  ob_word;
  logic [1:0][63:0] ob_data;
  logic [1:0]       ob_grant;
  logic [1:0]       traceback_busy;
  logic             reorder_busy;
  logic             west_dec_valid;
  logic [11:0]      west_dec_data;
  logic             east_dec_valid;
  logic [11:0]      east_dec_data;

  // Values for the next cycle
  logic                       rst_next;
  logic [NUM_UNITS-1:0]       valid_next;
  logic [NUM_UNITS-1:0][4:0]  addr_next;
  logic [NUM_UNITS-1:0][63:0] data_next;
  logic [NUM_UNITS-1:0]       job_next;
  logic [NUM_UNITS-1:0]       job_slot_next;
  logic [NUM_UNITS-1:0][1:0]  job_state_next;
  logic [NUM_UNITS-1:0][5:0]  job_tag_next;

  // Unit models
  int         block_start [MAX_BLOCKS];
  logic [1:0] block_state [MAX_BLOCKS];
  int         unit_block [NUM_UNITS];
  int         next_word [NUM_UNITS];
  logic       unit_slot [NUM_UNITS];
  int         wait_cycles [NUM_UNITS];

  // Scoreboard
  logic [63:0]  shadow [NUM_UNITS][32];
  logic [191:0] expected [MAX_BLOCKS];
  bit           known [MAX_BLOCKS];
  int cycle;
  int errors;
  int blocks_out;
  int beat_index;
  int beats_checked;
  int max_wait;
  int first_beat_cycle;
  int last_beat_cycle;
  int last_read [2][4][2];
  int min_margin;

  // Split units by survivor bank
  for (genvar l = 0; l < UNITS_EVEN; l++) begin : g_even
    assign even_sv_valid[l] = sv_valid[2*l];
    assign even_sv_addr[l] = sv_addr[2*l];
    assign even_sv_data[l] = sv_data[2*l];
    assign sv_accept[2*l] = even_sv_accept[l];
    assign even_job_valid[l] = job_valid[2*l];
    assign even_job_slot[l] = job_slot[2*l];
    assign even_job_state[l] = job_state[2*l];
    assign even_job_tag[l] = job_tag[2*l];
  end

  for (genvar l = 0; l < UNITS_ODD; l++) begin : g_odd
    assign odd_sv_valid[l] = sv_valid[2*l+1];
    assign odd_sv_addr[l] = sv_addr[2*l+1];
    assign odd_sv_data[l] = sv_data[2*l+1];
    assign sv_accept[2*l+1] = odd_sv_accept[l];
    assign odd_job_valid[l] = job_valid[2*l+1];
    assign odd_job_slot[l] = job_slot[2*l+1];
    assign odd_job_state[l] = job_state[2*l+1];
    assign odd_job_tag[l] = job_tag[2*l+1];
  end

  mlse_traceback #(
    .LOCAL_UNITS (UNITS_EVEN)
  ) u_traceback0 (
    .clk          (clk),
    .rst          (rst),
    .stream_clear (stream_clear),
    .sv_valid     (even_sv_valid),
    .sv_addr      (even_sv_addr),
    .sv_data      (even_sv_data),
    .sv_accept    (even_sv_accept),
    .job_valid    (even_job_valid),
    .job_slot     (even_job_slot),
    .job_state    (even_job_state),
    .job_tag      (even_job_tag),
    .ob_request   (ob_request[0]),
    .ob_tag       (ob_tag[0]),
    .ob_word      (ob_word[0]),
    .ob_data      (ob_data[0]),
    .ob_grant     (ob_grant[0]),
    .busy         (traceback_busy[0])
  );

  mlse_traceback #(
    .LOCAL_UNITS (UNITS_ODD)
  ) u_traceback1 (
    .clk          (clk),
    .rst          (rst),
    .stream_clear (stream_clear),
    .sv_valid     (odd_sv_valid),
    .sv_addr      (odd_sv_addr),
    .sv_data      (odd_sv_data),
    .sv_accept    (odd_sv_accept),
    .job_valid    (odd_job_valid),
    .job_slot     (odd_job_slot),
    .job_state    (odd_job_state),
    .job_tag      (odd_job_tag),
    .ob_request   (ob_request[1]),
    .ob_tag       (ob_tag[1]),
    .ob_word      (ob_word[1]),
    .ob_data      (ob_data[1]),
    .ob_grant     (ob_grant[1]),
    .busy         (traceback_busy[1])
  );

  mlse_reorder u_reorder (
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
    .busy           (reorder_busy)
  );

  always #5 clk = !clk;

  // Start block k every 128 / NUM_UNITS cycles, with rare input bubbles
  task automatic schedule_blocks(int first_cycle, int bubble_percent);
    int delay;
    delay = 0;
    for (int k = 0; k < BLOCKS; k++) begin
      if ($urandom_range(99) < bubble_percent) begin
        delay += $urandom_range(40, 1);
      end
      block_start[k] = first_cycle + (k * 128) / NUM_UNITS + delay;
      if (k >= NUM_UNITS && block_start[k] < block_start[k-NUM_UNITS] + 128) begin
        block_start[k] = block_start[k-NUM_UNITS] + 128;
      end
      block_state[k] = 2'($urandom);
      known[k] = 1'b0;
    end
    for (int u = 0; u < NUM_UNITS; u++) begin
      unit_block[u] = u;
      next_word[u] = 2;
      unit_slot[u] = 1'b0;
      wait_cycles[u] = 0;
    end
  endtask

  // Plan the unit side of the next cycle
  task automatic step_units();
    int k;
    valid_next = sv_valid;
    addr_next = sv_addr;
    data_next = sv_data;
    job_next = '0;
    job_slot_next = job_slot;
    job_state_next = job_state;
    job_tag_next = job_tag;
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (sv_valid[u]) begin
        wait_cycles[u]++;
        if (wait_cycles[u] > max_wait) begin
          max_wait = wait_cycles[u];
        end
        if (wait_cycles[u] > 7) begin
          $error("unit %0d held a survivor word for %0d cycles", u, wait_cycles[u]);
          errors++;
        end
      end
      if (sv_valid[u] && sv_accept[u]) begin
        valid_next[u] = 1'b0;
        wait_cycles[u] = 0;
        if (sv_addr[u][3:0] == 4'd15) begin
          k = unit_block[u] - NUM_UNITS;
          job_next[u] = 1'b1;
          job_slot_next[u] = sv_addr[u][4];
          job_state_next[u] = block_state[k];
          job_tag_next[u] = 6'(k % 42);
        end
      end
      k = unit_block[u];
      if (k < BLOCKS && cycle == block_start[k] + 8 * next_word[u] + 8) begin
        if (sv_valid[u] && !sv_accept[u]) begin
          $error("unit %0d has a new word before the last one was accepted", u);
          errors++;
        end
        valid_next[u] = 1'b1;
        addr_next[u] = {unit_slot[u], 4'(next_word[u])};
        data_next[u] = {$urandom, $urandom};
        if (next_word[u] == 15) begin
          next_word[u] = 2;
          unit_slot[u] = !unit_slot[u];
          unit_block[u] += NUM_UNITS;
        end else begin
          next_word[u]++;
        end
      end
    end
  endtask

  // Track the closest rewrite of a slot after its last read
  task automatic note_margin(int bank, logic write_valid, logic [6:0] write_addr, logic read_last,
                             logic [1:0] unit, logic slot);
    if (write_valid && write_addr[3:0] == 4'd2 && last_read[bank][write_addr[6:5]][write_addr[4]] >= 0) begin
      if (cycle - last_read[bank][write_addr[6:5]][write_addr[4]] < min_margin) begin
        min_margin = cycle - last_read[bank][write_addr[6:5]][write_addr[4]];
      end
    end
    if (read_last) begin
      last_read[bank][unit][slot] = cycle;
    end
  endtask

  // Check this cycle against the reference
  task automatic monitor();
    survivor_t words;
    int k;
    logic [11:0] expected_beat;

    note_margin(0, u_traceback0.write_valid, u_traceback0.write_addr, u_traceback0.read_last,
                u_traceback0.active_unit, u_traceback0.active_slot);
    note_margin(1, u_traceback1.write_valid, u_traceback1.write_addr, u_traceback1.read_last,
                u_traceback1.active_unit, u_traceback1.active_slot);

    for (int u = 0; u < NUM_UNITS; u++) begin
      if (sv_valid[u] && sv_accept[u]) begin
        shadow[u][sv_addr[u]] = sv_data[u];
      end
      if (job_valid[u]) begin
        for (int w = 0; w < 16; w++) begin
          words[w] = shadow[u][{job_slot[u], 4'(w)}];
        end
        k = unit_block[u] - NUM_UNITS;
        expected[k] = reference_trace(words, job_state[u]);
        known[k] = 1'b1;
      end
    end

    if (west_dec_valid != east_dec_valid || (west_dec_valid && west_dec_data != east_dec_data)) begin
      $error("west and east beats differ");
      errors++;
    end
    if (west_dec_valid) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
      last_beat_cycle = cycle;
      if (blocks_out >= BLOCKS || !known[blocks_out]) begin
        $error("beat %h for block %0d before its job", west_dec_data, blocks_out);
        errors++;
      end else begin
        expected_beat = expected[blocks_out][12*beat_index +: 12];
        if (west_dec_data != expected_beat) begin
          $error("block %0d beat %0d: %h, expected %h", blocks_out, beat_index, west_dec_data, expected_beat);
          errors++;
        end
      end
      beats_checked++;
      beat_index++;
      if (beat_index == 16) begin
        beat_index = 0;
        blocks_out++;
      end
    end
  endtask

  // Inputs change at the falling edge and are sampled a little later, so both simulators see the
  // same order; values planned from one cycle take effect in the next.
  task automatic tick();
    @(negedge clk);
    rst = rst_next;
    sv_valid = valid_next;
    sv_addr = addr_next;
    sv_data = data_next;
    job_valid = job_next;
    job_slot = job_slot_next;
    job_state = job_state_next;
    job_tag = job_tag_next;
    #1;
    cycle++;
    monitor();
    step_units();
  endtask

  initial begin
    real rate;
    real target;
    int stop;
    int bubbles;
    rst_next = 1'b1;
    valid_next = '0;
    addr_next = '0;
    data_next = '0;
    job_next = '0;
    job_slot_next = '0;
    job_state_next = '0;
    job_tag_next = '0;
    cycle = 0;
    errors = 0;
    blocks_out = 0;
    beat_index = 0;
    beats_checked = 0;
    max_wait = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    min_margin = 1 << 30;
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 4; l++) begin
        last_read[b][l][0] = -1;
        last_read[b][l][1] = -1;
      end
    end
    for (int u = 0; u < NUM_UNITS; u++) begin
      for (int a = 0; a < 32; a++) begin
        shadow[u][a] = '0;
      end
    end
    bubbles = $test$plusargs("bubbles") ? 5 : 0;
    $display("back end test: %0d units, %0d blocks, input bubbles %0d%%", NUM_UNITS, BLOCKS, bubbles);
    schedule_blocks(20, bubbles);

    repeat (4) begin
      tick();
    end
    rst_next = 1'b0;
    stop = block_start[BLOCKS-1] + 2000;
    while ((blocks_out < BLOCKS || traceback_busy != '0 || reorder_busy) && cycle < stop) begin
      tick();
    end
    if (blocks_out != BLOCKS || traceback_busy != '0 || reorder_busy) begin
      $error("%0d of %0d blocks out, busy %b %b", blocks_out, BLOCKS, traceback_busy, reorder_busy);
      errors++;
    end

    rate = 6.0 * beats_checked / (last_beat_cycle - first_beat_cycle + 1);
    target = 0.75 * NUM_UNITS;
    $display("%0d blocks, %0d beats, max cycles a word was held %0d", blocks_out, beats_checked, max_wait);
    $display("min cycles from a slot's last read to its rewrite: %0d", min_margin);
    $display("output rate %.3f symbols per cycle, unit rate %.3f", rate, target);
    if (bubbles == 0 && rate < 0.99 * target) begin
      $error("output rate below the units' rate");
      errors++;
    end
    $display("%0d passed, %0d failed", blocks_out, errors);
    if (errors != 0) begin
      $fatal(1, "back end test failed");
    end
    $finish;
  end

endmodule
