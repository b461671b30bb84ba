// Traceback engine testbench

module mlse_traceback_tb;

  import mlse_traceback_ref_pkg::*;

  parameter int LOCAL_UNITS = 3;
  parameter int NUM_UNITS = 2 * LOCAL_UNITS;

  typedef struct {
    logic [5:0]       tag;
    logic [2:0][63:0] words;
    int               next_word;
  } expected_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic stream_clear = 1'b0;

  logic [LOCAL_UNITS-1:0]       sv_valid = '0;
  logic [LOCAL_UNITS-1:0][4:0]  sv_addr;
  logic [LOCAL_UNITS-1:0][63:0] sv_data;
  logic [LOCAL_UNITS-1:0]       sv_accept;
  logic [LOCAL_UNITS-1:0]       job_valid = '0;
  logic [LOCAL_UNITS-1:0]       job_slot;
  logic [LOCAL_UNITS-1:0][1:0]  job_state;
  logic [LOCAL_UNITS-1:0][5:0]  job_tag;
  logic        ob_request;
  logic [5:0]  ob_tag;
  logic [1:0]  ob_word;
  logic [63:0] ob_data;
  logic        ob_grant;
  logic        grant_enable = 1'b0;
  logic        busy;

  // Values for the next cycle
  logic                         rst_next;
  logic                         clear_next;
  logic [LOCAL_UNITS-1:0]       valid_next;
  logic [LOCAL_UNITS-1:0][4:0]  addr_next;
  logic [LOCAL_UNITS-1:0][63:0] data_next;
  logic [LOCAL_UNITS-1:0]       job_next;
  logic [LOCAL_UNITS-1:0]       job_slot_next;
  logic [LOCAL_UNITS-1:0][1:0]  job_state_next;
  logic [LOCAL_UNITS-1:0][5:0]  job_tag_next;
  logic                         grant_next;

  // Unit models
  bit          running [LOCAL_UNITS];
  int          event_time [LOCAL_UNITS];
  int          next_word [LOCAL_UNITS];
  int          block_start [LOCAL_UNITS];
  int          blocks_left [LOCAL_UNITS];
  logic        unit_slot [LOCAL_UNITS];
  logic [1:0]  block_state [LOCAL_UNITS];
  logic [5:0]  block_tag [LOCAL_UNITS];
  int          wait_cycles [LOCAL_UNITS];
  bit          holding [LOCAL_UNITS];  // word held or job not yet announced

  // Run settings
  int  cycle;
  int  gap_mode;
  int  grant_percent;
  bit  reuse_slot;
  bit  saturate;
  int  tag_counter;

  // Scoreboard
  logic [63:0] shadow [LOCAL_UNITS][32];
  expected_t   expected [$];
  int          errors;
  int          jobs_checked;
  int          words_checked;
  int          max_wait;
  int          read_cycles;
  int          write_cycles;
  int          min_margin;
  int          last_read [4][2];
  logic        held_request;
  logic [5:0]  held_tag;
  logic [1:0]  held_word;
  logic [63:0] held_data;

  mlse_traceback #(
    .LOCAL_UNITS (LOCAL_UNITS)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .stream_clear (stream_clear),
    .sv_valid     (sv_valid),
    .sv_addr      (sv_addr),
    .sv_data      (sv_data),
    .sv_accept    (sv_accept),
    .job_valid    (job_valid),
    .job_slot     (job_slot),
    .job_state    (job_state),
    .job_tag      (job_tag),
    .ob_request   (ob_request),
    .ob_tag       (ob_tag),
    .ob_word      (ob_word),
    .ob_data      (ob_data),
    .ob_grant     (ob_grant),
    .busy         (busy)
  );

  assign ob_grant = ob_request && grant_enable;

  always #5 clk = !clk;

  function automatic int pick_gap();
    int roll;
    roll = $urandom_range(99);
    if (gap_mode == 0 || roll < 70) begin
      return 0;
    end else if (roll < 90) begin
      return $urandom_range(20, 1);
    end
    return $urandom_range(200, 21);
  endfunction

  task automatic start_units(int blocks, bit aligned);
    int base;
    base = cycle + 4;
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      running[l] = 1'b1;
      blocks_left[l] = blocks;
      next_word[l] = 2;
      unit_slot[l] = 1'b0;
      if (aligned) begin
        block_start[l] = base;
      end else if (gap_mode == 0) begin
        block_start[l] = base + l * 256 / NUM_UNITS;
      end else begin
        block_start[l] = base + $urandom_range(255);
      end
      event_time[l] = block_start[l] + 24;
    end
  endtask

  // Plan the unit side of the next cycle
  task automatic step_units();
    valid_next = sv_valid;
    addr_next = sv_addr;
    data_next = sv_data;
    job_next = '0;
    job_slot_next = job_slot;
    job_state_next = job_state;
    job_tag_next = job_tag;
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (job_valid[l]) begin
        holding[l] = 1'b0;
      end
      if (sv_valid[l]) begin
        wait_cycles[l]++;
        if (wait_cycles[l] > max_wait) begin
          max_wait = wait_cycles[l];
        end
        if (wait_cycles[l] > 7) begin
          $error("unit %0d held a survivor word for %0d cycles", l, wait_cycles[l]);
          errors++;
        end
      end
      if (sv_valid[l] && sv_accept[l]) begin
        valid_next[l] = 1'b0;
        holding[l] = 1'b0;
        wait_cycles[l] = 0;
        if (saturate && running[l] && next_word[l] != 2) begin
          event_time[l] = cycle;
        end
        if (sv_addr[l][3:0] == 4'd15) begin
          holding[l] = 1'b1;
          job_next[l] = 1'b1;
          job_slot_next[l] = sv_addr[l][4];
          job_state_next[l] = block_state[l];
          job_tag_next[l] = block_tag[l];
        end
      end
      if (running[l] && cycle == event_time[l]) begin
        if (sv_valid[l] && !sv_accept[l]) begin
          $error("unit %0d has a new word before the last one was accepted", l);
          errors++;
        end
        if (next_word[l] == 2) begin
          block_state[l] = 2'($urandom);
          block_tag[l] = 6'(tag_counter % 42);
          tag_counter++;
        end
        valid_next[l] = 1'b1;
        holding[l] = 1'b1;
        addr_next[l] = {unit_slot[l], 4'(next_word[l])};
        data_next[l] = {$urandom, $urandom};
        if (next_word[l] == 15) begin
          blocks_left[l]--;
          block_start[l] += 128 + pick_gap();
          next_word[l] = 2;
          event_time[l] = block_start[l] + 24;
          if (!reuse_slot) begin
            unit_slot[l] = !unit_slot[l];
          end
          if (blocks_left[l] == 0) begin
            running[l] = 1'b0;
          end
        end else begin
          next_word[l]++;
          event_time[l] += 8;
        end
      end
    end
    grant_next = $urandom_range(99) < grant_percent;
  endtask

  task automatic stop_units();
    for (int l = 0; l < 4; l++) begin
      last_read[l][0] = -1;
      last_read[l][1] = -1;
    end
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      running[l] = 1'b0;
      holding[l] = 1'b0;
      wait_cycles[l] = 0;
    end
    valid_next = '0;
    job_next = '0;
  endtask

  // Check the coming edge against the reference
  task automatic monitor();
    survivor_t words;
    expected_t item;

    if (rst || stream_clear) begin
      expected.delete();
      held_request = 1'b0;
      return;
    end

    if (expected.size() != 0 && !busy) begin
      $error("busy low with %0d jobs outstanding", expected.size());
      errors++;
    end

    if (u_dut.write_valid) begin
      write_cycles++;
      if (u_dut.write_addr[3:0] == 4'd2 && last_read[u_dut.write_addr[6:5]][u_dut.write_addr[4]] >= 0) begin
        if (cycle - last_read[u_dut.write_addr[6:5]][u_dut.write_addr[4]] < min_margin) begin
          min_margin = cycle - last_read[u_dut.write_addr[6:5]][u_dut.write_addr[4]];
        end
      end
    end
    if (u_dut.read_go) begin
      read_cycles++;
    end
    if (u_dut.read_last) begin
      last_read[u_dut.active_unit][u_dut.active_slot] = cycle;
    end

    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (sv_valid[l] && sv_accept[l]) begin
        shadow[l][sv_addr[l]] = sv_data[l];
      end
    end
    if (sv_accept != (sv_accept & sv_valid)) begin
      $error("accept without a held word: accept %b valid %b", sv_accept, sv_valid);
      errors++;
    end
    if ($countones(sv_accept) > 1) begin
      $error("two survivor words accepted at one edge");
      errors++;
    end

    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (job_valid[l]) begin
        for (int w = 0; w < 16; w++) begin
          words[w] = shadow[l][{job_slot[l], 4'(w)}];
        end
        item.tag = job_tag[l];
        item.words = reference_trace(words, job_state[l]);
        item.next_word = 2;
        expected.push_back(item);
      end
    end

    if (held_request && (ob_tag != held_tag || ob_word != held_word || ob_data != held_data)) begin
      $error("OB request changed before its grant");
      errors++;
    end
    held_request = ob_request && !ob_grant;
    held_tag = ob_tag;
    held_word = ob_word;
    held_data = ob_data;

    if (ob_request && ob_grant) begin
      if (expected.size() == 0) begin
        $error("OB write of tag %0d word %0d with no job outstanding", ob_tag, ob_word);
        errors++;
      end else begin
        item = expected[0];
        if (ob_tag != item.tag || int'(ob_word) != item.next_word) begin
          $error("OB write tag %0d word %0d, expected tag %0d word %0d", ob_tag, ob_word, item.tag,
                 item.next_word);
          errors++;
        end else if (ob_data != item.words[ob_word]) begin
          $error("tag %0d word %0d: data %h, expected %h", ob_tag, ob_word, ob_data, item.words[ob_word]);
          errors++;
        end
        words_checked++;
        if (item.next_word == 0) begin
          void'(expected.pop_front());
          jobs_checked++;
        end else begin
          expected[0].next_word = item.next_word - 1;
        end
      end
    end
  endtask

  // Inputs change at the falling edge and are sampled a little later, so both simulators see the
  // same order; values planned from one cycle take effect in the next.
  task automatic tick();
    @(negedge clk);
    rst = rst_next;
    stream_clear = clear_next;
    sv_valid = valid_next;
    sv_addr = addr_next;
    sv_data = data_next;
    job_valid = job_next;
    job_slot = job_slot_next;
    job_state = job_state_next;
    job_tag = job_tag_next;
    grant_enable = grant_next;
    #1;
    cycle++;
    monitor();
    step_units();
  endtask

  function automatic bit units_running();
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (running[l] || holding[l]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Run until every job has reached OB
  task automatic drain(string name);
    int limit;
    limit = cycle + 20000;
    while ((units_running() || expected.size() != 0) && cycle < limit) begin
      tick();
    end
    repeat (4) begin
      tick();
    end
    if (expected.size() != 0 || busy) begin
      $error("%s: not drained, %0d jobs left, busy %b", name, expected.size(), busy);
      errors++;
    end
    $display("%s: %0d jobs, %0d OB words checked, errors %0d, cycle %0d", name, jobs_checked, words_checked,
             errors, cycle);
  endtask

  initial begin
    int seed_check;
    int grant_cycle;
    int limit;
    rst_next = 1'b1;
    clear_next = 1'b0;
    valid_next = '0;
    addr_next = '0;
    data_next = '0;
    job_next = '0;
    job_slot_next = '0;
    job_state_next = '0;
    job_tag_next = '0;
    grant_next = 1'b0;
    grant_percent = 70;
    gap_mode = 0;
    reuse_slot = 1'b0;
    saturate = 1'b0;
    errors = 0;
    max_wait = 0;
    min_margin = 1 << 30;
    cycle = 0;
    tag_counter = 0;
    held_request = 1'b0;
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      running[l] = 1'b0;
      holding[l] = 1'b0;
      wait_cycles[l] = 0;
      for (int a = 0; a < 32; a++) begin
        shadow[l][a] = '0;
      end
    end
    seed_check = $urandom_range(999);
    $display("traceback test: %0d local units, first random %0d", LOCAL_UNITS, seed_check);

    repeat (4) begin
      tick();
    end
    rst_next = 1'b0;
    tick();
    if (busy || ob_request || sv_accept != '0) begin
      $error("outputs not idle after reset");
      errors++;
    end

    // Slot reuse makes the deadline check fire
    if ($test$plusargs("violate")) begin
      $display("deadline violation run: one slot reused, grants withheld");
      reuse_slot = 1'b1;
      grant_percent = 0;
      start_units(3, 1'b0);
      repeat (600) begin
        tick();
      end
      $display("deadline violation run finished");
      $finish;
    end

    // Back-to-back blocks, staggered units
    $display("phase 1: back-to-back blocks, staggered units");
    start_units(24, 1'b0);
    drain("phase 1");

    // Random gaps and slow grants
    $display("phase 2: random gaps, 50%% grants");
    gap_mode = 1;
    grant_percent = 50;
    start_units(24, 1'b0);
    drain("phase 2");

    // All units end blocks together
    $display("phase 3: aligned units, 40%% grants");
    gap_mode = 0;
    grant_percent = 40;
    start_units(16, 1'b1);
    drain("phase 3");

    // Clear in mid-run, then run again
    $display("phase 4: stream clear in mid-run");
    grant_percent = 70;
    start_units(8, 1'b0);
    repeat (300 + $urandom_range(200)) begin
      tick();
    end
    grant_percent = 0;
    repeat (400) begin
      if (u_dut.queue_count == '0 || !ob_request) begin
        tick();
      end
    end
    if (u_dut.queue_count == '0 || !ob_request) begin
      $error("no job waiting and no OB request held before the clear");
      errors++;
    end
    stop_units();
    clear_next = 1'b1;
    tick();
    clear_next = 1'b0;
    tick();
    if (busy || ob_request) begin
      $error("busy %b, OB request %b after a one-cycle stream clear", busy, ob_request);
      errors++;
    end
    grant_percent = 70;
    start_units(8, 1'b0);
    drain("phase 4");

    $display("max cycles a word was held in phases 1 to 4: %0d", max_wait);

    // Words offered back to back test the round robin bound
    $display("phase 5: saturated writes, one block per unit");
    max_wait = 0;
    saturate = 1'b1;
    start_units(1, 1'b1);
    drain("phase 5");
    saturate = 1'b0;
    $display("max cycles a word was held under saturation: %0d", max_wait);
    if (max_wait > LOCAL_UNITS + 1) begin
      $error("a word waited %0d cycles with %0d units", max_wait, LOCAL_UNITS);
      errors++;
    end

    // A full queue: grants are withheld until three jobs wait behind the active one, the first unit's second
    // job last, so that every queue entry carries a job and its slot
    $display("phase 6: grants withheld until the queue is full");
    grant_percent = 0;
    start_units(2, 1'b0);
    while (int'(u_dut.queue_count) < LOCAL_UNITS && units_running()) begin
      tick();
    end
    if (int'(u_dut.queue_count) != LOCAL_UNITS) begin
      $error("job queue reached %0d entries, expected %0d", u_dut.queue_count, LOCAL_UNITS);
      errors++;
    end
    $display("phase 6: %0d jobs queued behind the active one at cycle %0d", u_dut.queue_count, cycle);
    grant_percent = 100;
    drain("phase 6");

    // Read-ahead: the last group of a job waits for its grant when the next job arrives. Only a group's last word
    // waits for OB, so the next job reads words 15 to 11 meanwhile and hands its first group over 4 cycles after
    // the grant, 5 if a survivor write takes the bank in between.
    $display("phase 7: next job reads ahead while the last group waits");
    grant_percent = 100;
    gap_mode = 0;
    start_units(1, 1'b0);
    limit = cycle + 1000;
    while (!(expected.size() == 1 && expected[0].next_word == 0) && cycle < limit) begin
      tick();
    end
    grant_percent = 0;
    while (expected.size() < 2 && cycle < limit) begin
      tick();
    end
    repeat (12) begin
      tick();
    end
    grant_percent = 100;
    while (!(ob_request && ob_grant) && cycle < limit) begin
      tick();
    end
    grant_cycle = cycle;
    tick();
    while (!ob_request && cycle < limit) begin
      tick();
    end
    $display("phase 7: next group %0d cycles after the grant", cycle - grant_cycle);
    if (!ob_request || cycle - grant_cycle > 5) begin
      $error("first group of the next job came %0d cycles after the grant, expected 4 or 5", cycle - grant_cycle);
      errors++;
    end
    drain("phase 7");

    // Write arbitration after a stream clear: one word of local unit 0 moves the round-robin pointer on, and
    // after the clear the first of three words offered together must go to local unit 0 again
    $display("phase 8: write arbitration restarts after a stream clear");
    valid_next[0] = 1'b1;
    addr_next[0] = 5'd3;
    data_next[0] = {$urandom, $urandom};
    tick();
    while (!sv_accept[0]) begin
      tick();
    end
    repeat (4) begin
      tick();
    end
    clear_next = 1'b1;
    tick();
    clear_next = 1'b0;
    tick();
    start_units(1, 1'b1);
    limit = cycle + 200;
    while (sv_accept == '0 && cycle < limit) begin
      tick();
    end
    $display("phase 8: first accept %b", sv_accept);
    if (sv_accept != LOCAL_UNITS'(1)) begin
      $error("first accept after a stream clear went to %b, expected local unit 0", sv_accept);
      errors++;
    end
    drain("phase 8");

    $display("bank writes %0d, traceback reads %0d, cycles %0d", write_cycles, read_cycles, cycle);
    $display("min cycles from a slot's last read to its rewrite: %0d", min_margin);
    if (jobs_checked == 0) begin
      errors++;
    end
    $display("%0d passed, %0d failed", jobs_checked, errors);
    if (errors != 0) begin
      $fatal(1, "traceback test failed");
    end
    $finish;
  end

endmodule
