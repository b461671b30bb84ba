// Core control unit bench

module mlse_control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  typedef enum logic [1:0] {
    M_IDLE,
    M_COPY,
    M_RUN,
    M_DRAIN
  } model_state_t;

  localparam int ENTRY_BITS = 8 * TABLE_ENTRIES;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  initial begin
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  mlse_reset_sync u_rst (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .rst     (rst)
  );

  logic                  table_req = 1'b0;
  logic                  table_ack;
  logic [ENTRY_BITS-1:0] tables = '0;
  logic                  table_strobe;
  logic [5:0]            table_index;
  logic [7:0]            table_value;
  logic                  accept;
  logic                  stream_clear;
  logic                  input_busy = 1'b0;
  logic                  scatter_busy = 1'b0;
  logic [NUM_UNITS-1:0]  unit_busy = '0;
  logic [1:0]            traceback_busy = '0;
  logic                  reorder_busy = 1'b0;

  mlse_control dut (
    .clk            (clk),
    .rst            (rst),
    .table_req      (table_req),
    .table_ack      (table_ack),
    .tables         (tables),
    .table_strobe   (table_strobe),
    .table_index    (table_index),
    .table_value    (table_value),
    .accept         (accept),
    .stream_clear   (stream_clear),
    .input_busy     (input_busy),
    .scatter_busy   (scatter_busy),
    .unit_busy      (unit_busy),
    .traceback_busy (traceback_busy),
    .reorder_busy   (reorder_busy)
  );

  // Results
  int checks = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%t %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Reference model, one clk cycle at a time
  model_state_t m_state = M_IDLE;
  logic [1:0]   m_req_pipe = '0;
  int           m_index = 0;
  int           m_drain_age = 0;
  logic [4:0]   m_idle_history = '0;
  logic         m_ack = 1'b0;
  logic         m_accept = 1'b0;
  logic         m_clear = 1'b1;
  logic         m_strobe = 1'b0;
  logic [5:0]   m_strobe_index = '0;
  logic [7:0]   m_strobe_value = '0;
  bit           checking = 1'b0;

  logic all_idle;

  assign all_idle = !(input_busy || scatter_busy || |unit_busy || |traceback_busy || reorder_busy);

  always @(posedge clk) begin
    model_state_t next;
    bit           step;

    // Compare with the model
    if (checking) begin
      check(table_ack === m_ack, $sformatf("table_ack %b, model %b", table_ack, m_ack));
      check(accept === m_accept, $sformatf("accept %b, model %b", accept, m_accept));
      check(stream_clear === m_clear, $sformatf("stream_clear %b, model %b", stream_clear, m_clear));
      check(table_strobe === m_strobe, $sformatf("table_strobe %b, model %b", table_strobe, m_strobe));
      if (m_strobe) begin
        check(table_index === m_strobe_index && table_value === m_strobe_value,
              $sformatf("entry %0d = 0x%02x, model entry %0d = 0x%02x",
                        table_index, table_value, m_strobe_index, m_strobe_value));
      end
    end

    // Leave the drain after five idle samples, the first taken in the cycle before entry
    next = m_state;
    step = 1'b0;
    case (m_state)
      M_IDLE: begin
        if (m_req_pipe[1]) begin
          next = M_COPY;
        end
      end
      M_COPY: begin
        if (!m_req_pipe[1]) begin
          next = M_IDLE;
        end else begin
          step = 1'b1;
          if (m_index == TABLE_ENTRIES - 1) begin
            next = M_RUN;
          end
        end
      end
      M_RUN: begin
        if (!m_req_pipe[1]) begin
          next = M_DRAIN;
        end
      end
      default: begin
        if (m_drain_age >= 4 && &m_idle_history) begin
          next = M_IDLE;
        end
      end
    endcase

    m_req_pipe <= {m_req_pipe[0], table_req};
    m_idle_history <= {m_idle_history[3:0], all_idle};
    if (rst) begin
      m_state <= M_IDLE;
      m_index <= 0;
      m_ack <= 1'b0;
      m_accept <= 1'b0;
      m_clear <= 1'b1;
      m_strobe <= 1'b0;
    end else begin
      m_state <= next;
      m_index <= step ? m_index + 1 : 0;
      m_drain_age <= m_state == M_DRAIN ? m_drain_age + 1 : 0;
      m_ack <= next != M_IDLE;
      m_accept <= next == M_RUN;
      m_clear <= next == M_IDLE || next == M_COPY;
      m_strobe <= step;
      if (step) begin
        m_strobe_index <= 6'(m_index);
        m_strobe_value <= tables[8*m_index +: 8];
      end
    end
  end

  // Independent checks of the outputs
  logic [ENTRY_BITS-1:0] received;
  int                    received_next = 0;
  int                    copies_done = 0;
  int                    copies_abandoned = 0;
  logic                  accept_q = 1'b0;
  logic                  ack_q = 1'b0;

  always @(posedge clk) begin
    accept_q <= accept;
    ack_q <= table_ack;
    if (checking) begin
      if (!table_ack && ack_q && received_next != 0 && received_next != TABLE_ENTRIES) begin
        copies_abandoned++;
      end
      check(!(accept && stream_clear), "accept and stream_clear together");
      check(!accept || table_ack, "accept without acknowledge");
      check(!table_strobe || stream_clear || (accept && !accept_q && table_index == 6'(TABLE_ENTRIES - 1)),
            "table strobe outside the copy");
      if (table_strobe) begin
        check(table_index == 6'(received_next), $sformatf("entry %0d out of order", table_index));
        received[8*table_index +: 8] = table_value;
        received_next++;
      end else if (stream_clear) begin
        received_next = 0;
      end
      if (accept && !accept_q) begin
        copies_done++;
        check(received_next == TABLE_ENTRIES, "run started before all entries were copied");
        check(received == tables, "copied entries differ from the tables");
      end
    end
  end

  // Stimulus helpers
  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Change the request a random number of cycles later, away from the clock edge
  task automatic set_req(input bit value);
    cycles($urandom_range(0, 3));
    table_req = value;
    @(negedge clk);
  endtask

  task automatic new_tables();
    for (int i = 0; i < ENTRY_BITS / 32; i++) begin
      tables[32*i +: 32] = $urandom;
    end
  endtask

  task automatic clear_busy();
    input_busy = 1'b0;
    scatter_busy = 1'b0;
    unit_busy = '0;
    traceback_busy = '0;
    reorder_busy = 1'b0;
  endtask

  task automatic wait_accept(input int limit);
    for (int i = 0; i < limit && !accept; i++) begin
      @(negedge clk);
    end
    check(accept, "run never started");
  endtask

  task automatic wait_ack_low(input int limit, output int taken);
    taken = 0;
    while (table_ack && taken < limit) begin
      @(negedge clk);
      taken++;
    end
    check(!table_ack, "acknowledge never fell");
  endtask

  // Tests
  task automatic test_copy();
    int start;
    int strobes;
    $display("%t test: table copy", $realtime);
    new_tables();
    set_req(1'b1);
    strobes = 0;
    start = 0;
    while (!accept && start < 80) begin
      check(stream_clear, "stream_clear low before the run");
      @(negedge clk);
      if (table_strobe) begin
        strobes++;
      end
      start++;
    end
    check(accept, "run never started");
    check(strobes == TABLE_ENTRIES, $sformatf("%0d strobes before the run", strobes));
    check(!stream_clear && table_ack, "run outputs wrong");
    cycles(5);
    check(!table_strobe, "strobes after the copy");
  endtask

  task automatic test_drain_gaps();
    int taken;
    $display("%t test: drain with hand-off gaps", $realtime);
    unit_busy[0] = 1'b1;
    set_req(1'b0);
    cycles(3);
    check(!accept && table_ack, "drain did not start");

    // Hand the work along with a one-cycle gap at each step
    for (int u = 0; u < NUM_UNITS; u++) begin
      cycles(4 + $urandom_range(0, 6));
      unit_busy = '0;
      @(negedge clk);
      unit_busy[u] = 1'b1;
    end
    cycles(5);
    unit_busy = '0;
    @(negedge clk);
    traceback_busy[1] = 1'b1;
    cycles(7);
    traceback_busy = '0;
    @(negedge clk);
    reorder_busy = 1'b1;
    cycles(9);
    check(table_ack, "drain ended during a hand-off gap");
    reorder_busy = 1'b0;
    wait_ack_low(20, taken);
    check(taken == 6, $sformatf("acknowledge fell %0d cycles after the last busy, expected 6", taken));
  endtask

  task automatic test_late_beat();
    int taken;
    $display("%t test: input busy rising two cycles after accept falls", $realtime);
    new_tables();
    set_req(1'b1);
    wait_accept(100);
    cycles(10);
    table_req = 1'b0;
    while (accept) begin
      @(negedge clk);
    end

    // Model a beat accepted at the edge after accept falls, with a registered busy
    @(negedge clk);
    @(negedge clk);
    input_busy = 1'b1;
    @(negedge clk);
    input_busy = 1'b0;
    wait_ack_low(20, taken);
    check(taken == 6, $sformatf("acknowledge fell %0d cycles after the late busy, expected 6", taken));
  endtask

  task automatic test_abandon(input int at_entry);
    int seen;
    int taken;
    $display("%t test: copy abandoned after entry %0d", $realtime, at_entry);
    new_tables();
    set_req(1'b1);
    seen = -1;
    while (seen != at_entry) begin
      @(negedge clk);
      if (table_strobe) begin
        seen = int'(table_index);
      end
    end
    table_req = 1'b0;
    wait_ack_low(10, taken);
    check(!accept && stream_clear, "abandon outputs wrong");
    cycles(3);
    check(!table_strobe, "strobes after the abandon");

    // Change the tables and copy them again from the start
    new_tables();
    set_req(1'b1);
    wait_accept(100);
    set_req(1'b0);
    wait_ack_low(20, taken);
  endtask

  task automatic test_reset(input int where);
    string name;
    int taken;
    name = where == 0 ? "copy" : where == 1 ? "run" : "drain";
    $display("%t test: core reset during the %s", $realtime, name);
    new_tables();
    reorder_busy = where == 2;
    set_req(1'b1);
    if (where == 0) begin
      cycles(10);
    end else begin
      wait_accept(100);
    end
    if (where == 2) begin
      table_req = 1'b0;
      cycles(5);
      check(table_ack && !accept, "not draining");
    end
    rst_n = 1'b0;
    cycles(3);
    check(!table_ack && !accept && stream_clear && !table_strobe, "outputs not in reset state");
    rst_n = 1'b1;
    cycles(3);
    clear_busy();
    if (where != 2) begin
      // A request still held after reset copies again
      wait_accept(100);
      set_req(1'b0);
    end
    wait_ack_low(20, taken);
  endtask

  task automatic test_random(input int count);
    int taken;
    $display("%t test: %0d random request and busy sequences", $realtime, count);
    for (int i = 0; i < count; i++) begin
      new_tables();
      set_req(1'b1);
      cycles($urandom_range(0, 120));
      set_req(1'b0);
      repeat ($urandom_range(0, 60)) begin
        input_busy = $urandom_range(0, 3) == 0;
        scatter_busy = $urandom_range(0, 3) == 0;
        unit_busy = NUM_UNITS'($urandom) & NUM_UNITS'($urandom);
        traceback_busy = 2'($urandom) & 2'($urandom);
        reorder_busy = $urandom_range(0, 3) == 0;
        @(negedge clk);
      end
      clear_busy();
      if ($urandom_range(0, 9) == 0) begin
        rst_n = 1'b0;
        cycles($urandom_range(1, 6));
        rst_n = 1'b1;
      end
      wait_ack_low(200, taken);
      cycles($urandom_range(0, 4));
    end
  endtask

  task automatic summary();
    $display("mlse_control_tb: %0d copies, %0d abandoned, %0d checks", copies_done, copies_abandoned, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
  endtask

  // Stop a hung run
  initial begin
    #1ms;
    fail("watchdog expired");
    summary();
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycles(5);
    rst_n = 1'b1;
    @(negedge rst);
    checking = 1'b1;
    cycles(3);

    test_copy();
    test_drain_gaps();
    test_late_beat();
    test_abandon(0);
    test_abandon(17);
    test_abandon(46);
    test_reset(0);
    test_reset(1);
    test_reset(2);
    test_random(300);

    check(copies_abandoned >= 3, $sformatf("only %0d copies abandoned", copies_abandoned));
    summary();
    $finish;
  end

endmodule
