// Register slave unit bench

module mlse_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  typedef enum logic [1:0] {
    M_IDLE,
    M_REQ,
    M_ACK,
    M_DROP
  } model_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_COPY,
    CORE_RUN,
    CORE_DRAIN
  } core_state_t;

  typedef struct {
    bit        ours;
    bit        write;
    bit        seq;
    bit [7:0]  addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        allow_waits;
    int        id;
  } transfer_t;

  localparam int ENTRY_BITS = 8 * TABLE_ENTRIES;
  localparam logic [31:0] STATUS_FIXED = 32'(NUM_UNITS) << 8;

  // Clocks and resets
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic hrst;
  logic rst;

  // Mark an hclk edge that already had the AHB reset active. The slave answers reset at its next edge, and without
  // an unknown start state the synchronizer's flops can assert the reset before the first edge.
  logic hrst_acted = 1'b0;

  always @(posedge hclk) begin
    hrst_acted <= hrst;
  end

  initial begin
    forever begin
      #2.0 hclk = 1'b1;
      #2.0 hclk = 1'b0;
    end
  end

  // Start the core clock at a random phase
  initial begin
    int offset_ps;
    offset_ps = $urandom_range(0, 1110);
    repeat (offset_ps) begin
      #0.001;
    end
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  // Bus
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

  logic data_ours = 1'b0;
  logic other_ready = 1'b1;

  // Route HREADY from the slave that owns the data phase
  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  logic                  table_req;
  logic                  table_ack;
  logic [ENTRY_BITS-1:0] tables;

  mlse_reset_sync u_rst_ahb (
    .clk     (hclk),
    .rst_n   (hresetn),
    .scan_en (scan_en),
    .rst     (hrst)
  );

  mlse_reset_sync u_rst_core (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rst     (rst)
  );

  mlse_regs dut (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .table_req     (table_req),
    .table_ack     (table_ack),
    .tables        (tables)
  );

  // Core side: a behavioural model, or the real control with a stream busy model
  bit use_control = 1'b0;
  int copy_cycles = 20;
  int drain_cycles = 30;

  logic       control_ack;
  logic       control_strobe;
  logic [5:0] control_index;
  logic [7:0] control_value;
  logic       control_accept;
  logic       control_clear;
  logic       stream_busy;
  int         stream_left;

  mlse_control u_control (
    .clk            (clk),
    .rst            (rst),
    .table_req      (table_req),
    .table_ack      (control_ack),
    .tables         (tables),
    .table_strobe   (control_strobe),
    .table_index    (control_index),
    .table_value    (control_value),
    .accept         (control_accept),
    .stream_clear   (control_clear),
    .input_busy     (stream_busy),
    .scatter_busy   (1'b0),
    .unit_busy      ('0),
    .traceback_busy (2'b00),
    .reorder_busy   (1'b0)
  );

  // Keep the stream busy while accepting and for a drain time after
  always @(posedge clk) begin
    if (rst) begin
      stream_left <= 0;
    end else if (control_accept) begin
      stream_left <= drain_cycles;
    end else if (stream_left != 0) begin
      stream_left <= stream_left - 1;
    end
  end

  assign stream_busy = control_accept || stream_left != 0;

  core_state_t core_state = CORE_IDLE;
  int          core_count = 0;
  logic        model_ack = 1'b0;
  logic [1:0]  core_req_pipe = '0;
  logic        core_req_sync;

  assign core_req_sync = core_req_pipe[1];

  // Copy, run and drain for set lengths
  always @(posedge clk) begin
    core_req_pipe <= {core_req_pipe[0], table_req};
    if (rst) begin
      core_state <= CORE_IDLE;
      model_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_req_sync) begin
            core_state <= CORE_COPY;
            core_count <= copy_cycles;
            model_ack <= 1'b1;
          end
        end
        CORE_COPY: begin
          if (!core_req_sync) begin
            core_state <= CORE_IDLE;
            model_ack <= 1'b0;
          end else if (core_count == 0) begin
            core_state <= CORE_RUN;
          end else begin
            core_count <= core_count - 1;
          end
        end
        CORE_RUN: begin
          if (!core_req_sync) begin
            core_state <= CORE_DRAIN;
            core_count <= drain_cycles;
          end
        end
        default: begin
          if (core_count == 0) begin
            core_state <= CORE_IDLE;
            model_ack <= 1'b0;
          end else begin
            core_count <= core_count - 1;
          end
        end
      endcase
    end
  end

  assign table_ack = use_control ? control_ack : model_ack;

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

  // Tables must hold while the core holds its acknowledge, unless an AHB reset clears them
  logic                  core_ack_q = 1'b0;
  logic [ENTRY_BITS-1:0] snapshot;
  bit                    snapshot_valid = 1'b0;
  int                    copies_started = 0;
  int                    copies_checked = 0;
  logic [ENTRY_BITS-1:0] received;
  int                    received_next = 0;
  logic                  accept_q = 1'b0;

  always @(posedge clk) begin
    core_ack_q <= table_ack;
    if (table_ack && !core_ack_q) begin
      snapshot = tables;
      snapshot_valid = 1'b1;
      copies_started++;
    end else if (!table_ack || hrst) begin
      snapshot_valid = 1'b0;
    end else if (snapshot_valid && tables != snapshot) begin
      fail("tables changed while the core held its acknowledge");
    end
  end

  // Collect the copy of the real control and compare it at the start of the run
  always @(posedge clk) begin
    accept_q <= control_accept;
    if (control_clear && !control_strobe) begin
      received_next = 0;
    end
    if (control_strobe) begin
      if (control_index != 6'(received_next)) begin
        fail($sformatf("copy index %0d, expected %0d", control_index, received_next));
      end
      received[8*control_index +: 8] = control_value;
      received_next++;
    end
    if (use_control && control_accept && !accept_q) begin
      copies_checked++;
      check(received_next == TABLE_ENTRIES, "copy ended early");
      check(received == tables, "copied tables differ from the registers");
    end
  end

  // Reference model of the hclk side
  model_state_t          m_state = M_DROP;
  logic                  m_enable = 1'b0;
  logic                  m_req = 1'b0;
  logic [1:0]            m_ack_pipe = '0;
  logic [ENTRY_BITS-1:0] mirror = '0;
  logic [TABLE_ENTRIES-1:0] m_flags = '0;
  logic                  m_ack_sync;
  logic                  m_busy;
  logic                  m_loaded;

  assign m_ack_sync = m_ack_pipe[1];
  assign m_busy = m_enable || m_state != M_IDLE;
  assign m_loaded = &m_flags;

  // Error flag in the current hclk cycle, and what the edge that started it did
  logic                  m_error = 1'bx;
  bit                    error_reset_edge = 1'b0;
  bit                    error_clear_edge = 1'b0;

  function automatic bit byte_mapped(int address);
    return address < 8 || (address >= 16 && address < 64);
  endfunction

  function automatic bit static_error(bit [7:0] addr, bit [2:0] size);
    int bytes;
    if (size > 3'd2) begin
      return 1'b1;
    end
    bytes = 1 << size;
    if (int'(addr) % bytes != 0) begin
      return 1'b1;
    end
    for (int b = int'(addr); b < int'(addr) + bytes; b++) begin
      if (!byte_mapped(b)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_table(bit [7:0] addr);
    return addr >= 8'h10 && addr < 8'h40;
  endfunction

  function automatic bit [31:0] expected_word(bit [7:0] addr);
    int word;
    word = int'(addr) / 4;
    if (word == 0) begin
      return {31'b0, m_enable};
    end
    if (word == 1) begin
      return STATUS_FIXED | {28'b0, m_error, m_loaded, m_ack_sync, !m_busy};
    end
    return mirror[32*(word - 4) +: 32];
  endfunction

  // Master and interconnect
  transfer_t queue[$];
  bit        done[int];
  bit        result_error[int];
  bit [31:0] result_data[int];
  int        result_waits[int];
  bit        result_reset_edge[int];
  int        next_id = 0;

  bit        bus_reset = 1'b1;
  bit        pin_reset = 1'b0;
  bit        checking = 1'b0;
  int        start_delay = 0;
  int        idle_percent = 0;
  int        other_wait_max = 0;

  transfer_t addr_t;
  bit        addr_busy = 1'b0;
  transfer_t data_t;
  bit        data_busy = 1'b0;
  int        plain_waits;
  int        error_waits;
  bit        response_started;
  bit        start_busy;
  bit        start_loaded;
  bit        judged;
  int        other_left = 0;

  int        ok_table_writes = 0;
  int        ok_ctrl_writes = 0;
  int        dut_table_writes = 0;
  int        dut_ctrl_writes = 0;

  // Count the writes the slave performs, also one that completes at the first edge of the reset
  always @(posedge hclk) begin
    if ((!hrst || !hrst_acted) && dut.table_write) begin
      dut_table_writes++;
    end
    if ((!hrst || hresetn) && dut.ctrl_write) begin
      dut_ctrl_writes++;
    end
  end

  task automatic drive_idle_cycle();
    ahb_hsel <= 1'($urandom);
    ahb_htrans <= {1'b0, 1'($urandom)};
    ahb_haddr <= 8'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'($urandom);
  endtask

  always @(posedge hclk) begin
    bit                    enable_next;
    logic [ENTRY_BITS-1:0] mirror_next;
    logic [TABLE_ENTRIES-1:0] flags_next;
    model_state_t          state_next;
    bit                    expect_error;
    bit                    ok_write;
    bit                    ctrl_written;

    enable_next = m_enable;
    ctrl_written = 1'b0;
    mirror_next = mirror;
    flags_next = m_flags;

    // Step the error flag model
    // The reset wins over a new ERROR, whose first cycle this is, and a new ERROR over a clear.
    if (error_reset_edge) begin
      m_error = 1'b0;
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      m_error = 1'b1;
    end else if (error_clear_edge) begin
      m_error = 1'b0;
    end
    error_reset_edge = hrst;
    error_clear_edge = 1'b0;

    // Check every cycle once the first reset has acted
    // The error flag has no port, so its register is compared.
    if (!hresetn && hrst && hrst_acted) begin
      check(ahb_hreadyout === 1'b1, "HREADYOUT low while in reset");
    end
    if (checking) begin
      check(table_req === m_req, "table_req differs from the model");
      check(tables === mirror, "tables differ from the model");
      check(dut.status_error === m_error, $sformatf("error flag %b, the model has %b", dut.status_error, m_error));
    end

    // A pin reset leaves the master running, as a master outside the AHB reset domain would
    hresetn <= !bus_reset && !pin_reset;

    if (bus_reset) begin
      addr_busy = 1'b0;
      data_busy = 1'b0;
      data_ours <= 1'b0;
      other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin

      // Note when the slave's response starts
      if (data_busy && data_t.ours && !response_started && (ahb_hreadyout || ahb_hresp)) begin
        response_started = 1'b1;
        start_busy = m_busy;
        start_loaded = m_loaded;
      end

      // Finish or hold the data phase
      if (data_busy && ahb_hready) begin
        if (data_t.ours) begin
          // A CTRL write that found loaded at 0 is judged after one wait state: enable 1 needs loaded by then
          expect_error = static_error(data_t.addr, data_t.size) || (is_table(data_t.addr) && data_t.write && start_busy)
                      || (judged && ahb_hwdata[0] && !start_loaded);
          check(ahb_hresp === expect_error,
                $sformatf("transfer %0d at 0x%02x size %0d write %0d: response %0d, expected %0d",
                          data_t.id, data_t.addr, data_t.size, data_t.write, ahb_hresp, expect_error));
          if (expect_error) begin
            check(error_waits == 1, $sformatf("transfer %0d: ERROR took %0d first cycles", data_t.id, error_waits));
          end else begin
            check(error_waits == 0, $sformatf("transfer %0d: OKAY after an ERROR cycle", data_t.id));
          end
          // The specification judges byte, halfword and word writes; an oversized one may take the wait state
          if (!data_t.allow_waits && !(judged && data_t.size > 3'd2)) begin
            check(plain_waits == int'(judged), $sformatf("transfer %0d at 0x%02x: %0d wait states, expected %0d",
                                                         data_t.id, data_t.addr, plain_waits, int'(judged)));
          end
          if (!expect_error && !data_t.write) begin
            check(ahb_hrdata === expected_word(data_t.addr),
                  $sformatf("transfer %0d read 0x%02x: 0x%08x, expected 0x%08x",
                            data_t.id, data_t.addr, ahb_hrdata, expected_word(data_t.addr)));
          end
          ok_write = !ahb_hresp && data_t.write;

          // Note a clearing write
          if (ok_write && data_t.addr == 8'h04 && data_t.size <= 3'd2 && ahb_hwdata[3]) begin
            error_clear_edge = 1'b1;
          end
          if (ok_write && data_t.addr == 8'h00) begin
            ok_ctrl_writes++;
            enable_next = ahb_hwdata[0];
            ctrl_written = 1'b1;
          end
          if (ok_write && is_table(data_t.addr)) begin
            ok_table_writes++;
            for (int b = int'(data_t.addr); b < int'(data_t.addr) + (1 << data_t.size); b++) begin
              mirror_next[8*(b - 16) +: 8] = ahb_hwdata[8*(b % 4) +: 8];
              flags_next[b - 16] = 1'b1;
            end
          end
          result_error[data_t.id] = ahb_hresp;
          result_reset_edge[data_t.id] = hrst && !hrst_acted;
          result_data[data_t.id] = ahb_hrdata;
          result_waits[data_t.id] = plain_waits;
        end
        done[data_t.id] = 1'b1;
        data_busy = 1'b0;
      end else if (data_busy && data_t.ours) begin
        if (ahb_hresp) begin
          error_waits++;
        end else begin
          plain_waits++;
        end
      end else if (data_busy) begin
        other_left--;
        other_ready <= other_left == 0;
      end

      // Advance the pipeline
      if (ahb_hready) begin
        data_busy = addr_busy;
        data_t = addr_t;
        plain_waits = 0;
        error_waits = 0;
        response_started = 1'b0;
        judged = addr_busy && addr_t.ours && addr_t.write && addr_t.addr == 8'h00 && !m_loaded;
        data_ours <= addr_busy && addr_t.ours;
        ahb_hwdata <= addr_busy && addr_t.write ? addr_t.wdata : $urandom;
        if (addr_busy && !addr_t.ours) begin
          other_left = $urandom_range(0, other_wait_max);
          other_ready <= other_left == 0;
        end else begin
          other_ready <= 1'b1;
        end

        addr_busy = 1'b0;
        if (start_delay != 0) begin
          start_delay--;
          drive_idle_cycle();
        end else if (queue.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
          addr_t = queue.pop_front();
          addr_busy = 1'b1;
          ahb_hsel <= addr_t.ours;
          ahb_htrans <= {1'b1, addr_t.seq};
          ahb_haddr <= addr_t.addr;
          ahb_hwrite <= addr_t.write;
          ahb_hsize <= addr_t.size;
        end else begin
          drive_idle_cycle();
        end
      end
    end

    // Step the model
    m_ack_pipe <= {m_ack_pipe[0], table_ack};
    state_next = m_state;
    case (m_state)
      M_IDLE: begin
        if (m_enable) begin
          state_next = M_REQ;
        end
      end
      M_REQ: begin
        if (m_ack_sync) begin
          state_next = M_ACK;
        end
      end
      M_ACK: begin
        if (!m_enable) begin
          state_next = M_DROP;
        end
      end
      default: begin
        if (!m_ack_sync) begin
          state_next = M_IDLE;
        end
      end
    endcase
    if (hrst) begin
      m_state <= M_DROP;
      m_enable <= ctrl_written ? enable_next : 1'b0;
      m_req <= 1'b0;
      mirror <= mirror_next;
      m_flags <= '0;
    end else begin
      m_state <= state_next;
      m_enable <= enable_next;
      m_req <= state_next == M_REQ || state_next == M_ACK;
      mirror <= mirror_next;
      m_flags <= flags_next;
    end
  end

  // Transfer helpers
  task automatic issue(input bit ours, input bit write, input bit [7:0] addr, input bit [2:0] size,
                       input bit [31:0] wdata, output int id);
    transfer_t t;
    t.ours = ours;
    t.write = write;
    t.seq = 1'($urandom);
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    t.allow_waits = 1'b0;
    t.id = next_id;
    next_id++;
    queue.push_back(t);
    id = t.id;
  endtask

  task automatic wait_done(input int id);
    while (!done.exists(id)) begin
      @(posedge hclk);
    end
    @(negedge hclk);
  endtask

  task automatic write_reg(input bit [7:0] addr, input bit [2:0] size, input bit [31:0] data, output bit error);
    int id;
    issue(1'b1, 1'b1, addr, size, data, id);
    wait_done(id);
    error = result_error[id];
  endtask

  task automatic read_reg(input bit [7:0] addr, input bit [2:0] size, output bit [31:0] data, output bit error);
    int id;
    issue(1'b1, 1'b0, addr, size, 32'h0, id);
    wait_done(id);
    data = result_data[id];
    error = result_error[id];
  endtask

  task automatic wait_queue_empty();
    while (queue.size() != 0 || addr_busy || data_busy) begin
      @(negedge hclk);
    end
  endtask

  task automatic wait_idle(input int limit);
    bit [31:0] status;
    bit        error;
    for (int i = 0; i < limit; i++) begin
      read_reg(8'h04, 3'd2, status, error);
      if (status[0]) begin
        return;
      end
    end
    fail("STATUS.idle never rose");
  endtask

  function automatic core_state_t core_now();
    return use_control ? core_state_t'(u_control.state) : core_state;
  endfunction

  task automatic wait_core(input core_state_t state, input int limit);
    for (int i = 0; i < limit; i++) begin
      if (core_now() == state) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("core never reached state %s", state.name()));
  endtask

  task automatic reset_bus(input int cycles);
    @(negedge hclk);
    bus_reset = 1'b1;
    repeat (cycles) begin
      @(negedge hclk);
    end
    bus_reset = 1'b0;
    @(negedge hrst);
    @(negedge hclk);
  endtask

  task automatic expect_status(input bit idle, input string where);
    bit [31:0] status;
    bit        error;
    read_reg(8'h04, 3'd2, status, error);
    check(status[0] == idle && !error, $sformatf("%s: STATUS 0x%08x, expected idle %0d", where, status, idle));
  endtask

  // Tests
  task automatic test_first_cycle(input int delay, input bit use_error);
    int        id_write;
    int        id_read;
    int        id_bad;
    int        writes_before;
    bit [31:0] value;
    bit [7:0]  addr;

    $display("%t test: transfer %0d cycle(s) after hresetn rises%s", $realtime, delay + 1,
             use_error ? ", with an error access" : "");
    wait_queue_empty();
    writes_before = dut_table_writes;
    @(negedge hclk);
    bus_reset = 1'b1;
    repeat (4) begin
      @(negedge hclk);
    end

    // Queue the transfers so that the first starts right after release
    value = $urandom;
    addr = 8'h10 + 8'(4 * $urandom_range(0, 11));
    issue(1'b1, 1'b1, addr, 3'd2, value, id_write);
    queue[0].allow_waits = 1'b1;
    issue(1'b1, 1'b0, addr, 3'd2, 32'h0, id_read);
    if (use_error) begin
      issue(1'b1, 1'b0, 8'h44, 3'd2, 32'h0, id_bad);
    end
    idle_percent = 0;
    start_delay = delay;
    bus_reset = 1'b0;
    wait_done(id_read);
    // A write sampled in the last reset edges is held and decoded after the reset. The core's acknowledge is low
    // here, so busy has cleared by then and the write is performed like a later one.
    check(!result_error[id_write], $sformatf("first write after reset refused (sampled %0d cycle(s) after release)",
                                             delay + 1));
    check(result_data[id_read] == value, "first write after reset lost");
    check(dut_table_writes == writes_before + 1,
          $sformatf("first write after reset performed %0d times", dut_table_writes - writes_before));
    if (use_error) begin
      wait_done(id_bad);
      check(result_error[id_bad], "unmapped read after reset not refused");
    end
  endtask

  // The reset has cleared every loaded flag, so a held enable is refused and a held disable performed
  task automatic test_first_cycle_ctrl(input int delay, input bit enable);
    int id_enable;
    bit [31:0] value;
    bit error;

    $display("%t test: CTRL.enable written %0d in cycle %0d after hresetn rises", $realtime, enable, delay + 1);
    wait_queue_empty();
    @(negedge hclk);
    bus_reset = 1'b1;
    repeat (4) begin
      @(negedge hclk);
    end
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'(enable), id_enable);
    queue[0].allow_waits = 1'b1;
    idle_percent = 0;
    start_delay = delay;
    bus_reset = 1'b0;
    wait_done(id_enable);
    check(result_error[id_enable] == enable,
          $sformatf("held CTRL write of enable %0d: response %0d", enable, result_error[id_enable]));
    read_reg(8'h00, 3'd2, value, error);
    check(value == 32'h0, "CTRL not 0 after a held CTRL write");
    wait_idle(100);
  endtask

  // Write every entry, as words or as bytes in random order
  task automatic load_tables(input bit as_bytes);
    bit error;
    int order [48];
    int swap;
    int entry;
    for (int i = 0; i < 48; i++) begin
      order[i] = i;
    end
    for (int i = 47; i > 0; i--) begin
      swap = $urandom_range(0, i);
      entry = order[i];
      order[i] = order[swap];
      order[swap] = entry;
    end
    if (as_bytes) begin
      for (int i = 0; i < 48; i++) begin
        write_reg(8'h10 + 8'(order[i]), 3'd0, $urandom, error);
      end
    end else begin
      for (int w = 0; w < 12; w++) begin
        write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
      end
    end
  endtask

  task automatic expect_loaded(input bit loaded, input string where);
    bit [31:0] status;
    bit        error;
    read_reg(8'h04, 3'd2, status, error);
    check(status[2] == loaded && !error, $sformatf("%s: STATUS 0x%08x, expected loaded %0d", where, status, loaded));
  endtask

  task automatic test_loading();
    int        id_table;
    int        id_next;
    int        missing;
    bit [31:0] value;
    bit        error;

    $display("%t test: loaded set by the last of 48 entries, sizes and the enable after it", $realtime);
    wait_idle(100);
    reset_bus(4);
    expect_loaded(1'b0, "after reset");
    load_tables(1'b1);
    expect_loaded(1'b1, "48 bytes written");
    reset_bus(4);
    expect_loaded(1'b0, "after reset");

    // Every entry but one, a rewritten one, and the CTRL writes of each size with loaded 0
    missing = $urandom_range(0, 47);
    for (int i = 0; i < 48; i++) begin
      if (i != missing) begin
        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
      end
    end
    write_reg(8'h10 + 8'((missing + 1) % 48), 3'd0, $urandom, error);
    expect_loaded(1'b0, "47 entries written");
    for (int size = 0; size < 3; size++) begin
      write_reg(8'h00, 3'(size), 32'hffff_ffff, error);
      check(error, $sformatf("enable of size %0d accepted with loaded 0", size));
      write_reg(8'h00, 3'(size), 32'hffff_fffe, error);
      check(!error, $sformatf("disable of size %0d refused with loaded 0", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_reg(8'(offset), 3'd0, 32'hffff_ffff, error);
      check(!error, $sformatf("byte write to CTRL offset %0d refused", offset));
    end
    read_reg(8'h00, 3'd2, value, error);
    check(value == 32'h0 && !table_req, "refused enable changed CTRL or raised the request");

    // Each entry in turn as the only one missing
    for (int entry = 0; entry < 48; entry++) begin
      reset_bus(4);
      for (int w = 0; w < 12; w++) begin
        if (w != entry / 4) begin
          write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
        end
      end
      for (int i = 4 * (entry / 4); i < 4 * (entry / 4) + 4; i++) begin
        if (i != entry) begin
          write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
        end
      end
      expect_loaded(1'b0, $sformatf("every entry but %0d", entry));
      write_reg(8'h10 + 8'(entry), 3'd0, $urandom, error);
      expect_loaded(1'b1, $sformatf("entry %0d written last", entry));
    end
    reset_bus(4);
    for (int i = 0; i < 48; i++) begin
      if (i != missing) begin
        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
      end
    end

    // The last entry with a STATUS read at once, then again with the enable at once
    idle_percent = 0;
    issue(1'b1, 1'b1, 8'h10 + 8'(missing), 3'd0, $urandom, id_table);
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_next);
    wait_done(id_next);
    check(!result_error[id_table] && result_data[id_next][2], "STATUS.loaded 0 right after the last entry");
    reset_bus(4);
    for (int i = 0; i < 48; i++) begin
      if (i != missing) begin
        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
      end
    end
    issue(1'b1, 1'b1, 8'h10 + 8'(missing), 3'd0, $urandom, id_table);
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_next);
    wait_done(id_next);
    check(!result_error[id_table] && !result_error[id_next], "enable right after the last entry refused");
    check(result_waits[id_next] == 1, $sformatf("enable right after the last entry: %0d wait states",
                                                result_waits[id_next]));
    wait_core(CORE_RUN, 400);
    write_reg(8'h00, 3'd2, 32'h0, error);
    wait_idle(200);
  endtask

  task automatic test_cut_write();
    int        id;
    int        entry;
    bit        error;

    $display("%t test: table write whose data phase ends at the first edge of the internal reset", $realtime);
    wait_idle(100);
    load_tables(1'b0);
    expect_loaded(1'b1, "before the cut write");
    wait_queue_empty();
    idle_percent = 0;
    entry = $urandom_range(0, 47);

    // hresetn falls at edge e, the address phase is sampled at e+2 and the reset first acts at e+3
    @(negedge hclk);
    pin_reset = 1'b1;
    @(negedge hclk);
    issue(1'b1, 1'b1, 8'h10 + 8'(entry), 3'd0, $urandom, id);
    wait_done(id);
    check(!result_error[id] && result_reset_edge[id], "table write did not end at the first edge of the reset");
    repeat (3) begin
      @(negedge hclk);
    end
    pin_reset = 1'b0;
    @(negedge hrst);
    @(negedge hclk);
    wait_idle(20);
    expect_loaded(1'b0, "after the cut write");
    for (int i = 0; i < 48; i++) begin
      if (i != entry) begin
        write_reg(8'h10 + 8'(i), 3'd0, $urandom, error);
      end
    end
    expect_loaded(1'b0, "every entry but the cut one");
    write_reg(8'h10 + 8'(entry), 3'd0, $urandom, error);
    expect_loaded(1'b1, "the cut entry rewritten");
  endtask

  task automatic test_reset_keeps();
    bit [31:0] value;
    bit [31:0] written [12];
    bit        error;

    $display("%t test: minimum AHB reset clears CTRL and keeps the tables", $realtime);
    wait_idle(100);
    for (int w = 0; w < 12; w++) begin
      written[w] = $urandom;
      write_reg(8'h10 + 8'(4 * w), 3'd2, written[w], error);
    end
    write_reg(8'h00, 3'd2, 32'h1, error);
    wait_core(CORE_RUN, 400);
    reset_bus(4);
    for (int w = 0; w < 12; w++) begin
      read_reg(8'h10 + 8'(4 * w), 3'd2, value, error);
      check(value == written[w] && !error,
            $sformatf("table word %0d changed by reset: 0x%08x, written 0x%08x", w, value, written[w]));
    end
    read_reg(8'h00, 3'd2, value, error);
    check(value == 32'h0, "CTRL not cleared by reset");
    wait_idle(400);
  endtask

  task automatic test_sizes();
    int id;
    $display("%t test: every size and alignment, back to back", $realtime);
    wait_idle(100);
    idle_percent = 0;
    for (int size = 0; size < 8; size++) begin
      for (int addr = 0; addr < 256; addr++) begin
        issue(1'b1, 1'b1, 8'(addr), 3'(size), $urandom, id);
        issue(1'b1, 1'b0, 8'(addr), 3'(size), 32'h0, id);
        if (addr < 8'h40 && $urandom_range(0, 3) == 0) begin
          issue(1'b1, 1'b0, 8'(addr & 8'hfc), 3'd2, 32'h0, id);
        end
      end
    end
    // Leave enable clear before moving on
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h0, id);
    wait_done(id);
    wait_idle(200);
  endtask

  task automatic test_busy_states();
    bit        error;
    bit [31:0] value;
    int        id_set;
    int        id_status;
    int        id_table;

    $display("%t test: table writes refused in every busy state", $realtime);
    copy_cycles = 60;
    drain_cycles = 60;
    wait_idle(100);
    idle_percent = 0;
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_set);
    issue(1'b1, 1'b1, 8'h14, 3'd0, 32'h5a, id_table);
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_status);
    wait_done(id_status);
    check(result_error[id_table], "table write right after the enable write accepted");
    check(!result_data[id_status][0], "STATUS.idle read 1 with enable set");
    wait_core(CORE_COPY, 50);
    repeat (4) begin
      @(negedge hclk);
    end
    write_reg(8'h16, 3'd1, 32'h5a5a_5a5a, error);
    check(error, "table write accepted during the copy");
    wait_core(CORE_RUN, 400);
    write_reg(8'h18, 3'd2, 32'h5a5a_5a5a, error);
    check(error, "table write accepted while running");
    read_reg(8'h04, 3'd2, value, error);
    check(value == (STATUS_FIXED | 32'he), $sformatf("STATUS while running, after refused table writes: 0x%08x", value));
    write_reg(8'h00, 3'd0, 32'h0, error);
    write_reg(8'h1c, 3'd2, 32'h5a5a_5a5a, error);
    check(error, "table write accepted during the drain");
    expect_status(1'b0, "drain");
    wait_idle(200);
    write_reg(8'h1c, 3'd2, 32'h1234_5678, error);
    check(!error, "table write refused when idle");
    copy_cycles = 20;
    drain_cycles = 30;
  endtask

  task automatic test_set_clear_write();
    int        id_set;
    int        id_clear;
    int        id_table;
    int        id_status;
    bit [31:0] original;
    bit [31:0] value;
    bit        error;

    $display("%t test: enable set, cleared and a table write back to back", $realtime);
    wait_idle(100);
    read_reg(8'h20, 3'd2, original, error);
    idle_percent = 0;
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_set);
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h0, id_clear);
    issue(1'b1, 1'b1, 8'h20, 3'd2, ~original, id_table);
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_status);
    wait_done(id_status);
    check(!result_error[id_set] && !result_error[id_clear], "CTRL write refused");
    check(result_error[id_table], "table write right after enable was cleared accepted");
    check(!result_data[id_status][0], "STATUS.idle read 1 while the request was pending");
    wait_idle(200);

    // Read STATUS in the transfer right after the enable write
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_set);
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_status);
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h0, id_clear);
    wait_done(id_clear);
    check(!result_data[id_status][0], "STATUS.idle read 1 right after enable was set");
    wait_idle(200);
    read_reg(8'h20, 3'd2, value, error);
    check(value == original, "refused table write changed the entry");
  endtask

  task automatic test_reenable_in_drain();
    bit    error;
    realtime ack_fall;
    realtime req_rise;

    $display("%t test: enable cleared and set again during the drain", $realtime);
    drain_cycles = 120;
    wait_idle(100);
    write_reg(8'h00, 3'd2, 32'h1, error);
    wait_core(CORE_RUN, 400);
    write_reg(8'h00, 3'd2, 32'h0, error);
    write_reg(8'h00, 3'd2, 32'h1, error);
    check(table_ack, "core not acknowledged in the drain");
    @(negedge table_ack);
    ack_fall = $realtime;
    check(!table_req, "request raised while the core still acknowledged");
    @(posedge table_req);
    req_rise = $realtime;
    check(req_rise > ack_fall, "new request before the acknowledge fell");
    wait_core(CORE_RUN, 400);
    write_reg(8'h00, 3'd2, 32'h0, error);
    wait_idle(400);
    drain_cycles = 30;
  endtask

  task automatic test_ahb_reset_acked();
    bit        error;
    bit [31:0] value;

    $display("%t test: AHB reset alone while the core is acknowledged", $realtime);
    drain_cycles = 200;
    wait_idle(100);
    write_reg(8'h00, 3'd2, 32'h1, error);
    wait_core(CORE_RUN, 400);
    reset_bus(4);
    read_reg(8'h00, 3'd2, value, error);
    check(value == 32'h0, "enable survived the AHB reset");
    expect_status(1'b0, "after AHB reset");
    write_reg(8'h30, 3'd2, 32'hdead_beef, error);
    check(error, "table write accepted while the core drains after reset");
    check(table_ack, "acknowledge fell too early for this test");
    while (table_ack) begin
      check(dut.busy, "busy fell while the core still acknowledged");
      @(negedge hclk);
    end
    wait_idle(20);

    // The refused write set no flag
    for (int w = 0; w < 12; w++) begin
      if (w != 8) begin
        write_reg(8'h10 + 8'(4 * w), 3'd2, $urandom, error);
      end
    end
    expect_loaded(1'b0, "every word but the refused one");
    write_reg(8'h30, 3'd2, 32'hdead_beef, error);
    check(!error, "table write refused after the drain");
    expect_loaded(1'b1, "every word written");
    drain_cycles = 30;
  endtask

  task automatic test_core_reset_acked();
    bit error;
    int copies;

    $display("%t test: core reset alone while acknowledged", $realtime);
    wait_idle(100);
    load_tables(1'b0);
    write_reg(8'h00, 3'd2, 32'h1, error);
    wait_core(CORE_RUN, 400);
    copies = copies_started;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) begin
      @(negedge clk);
    end
    check(!table_ack, "acknowledge held through the core reset");
    expect_status(1'b0, "core reset");
    check(table_req, "request dropped by a core reset");
    rst_n = 1'b1;
    wait_core(CORE_RUN, 400);
    check(copies_started == copies + 1, "core did not copy again after its reset");
    expect_status(1'b0, "after core reset");
    write_reg(8'h00, 3'd2, 32'h0, error);
    wait_idle(200);
  endtask

  task automatic test_random(input int count);
    int        id;
    int        kind;
    bit [7:0]  addr;
    bit [2:0]  size;

    $display("%t test: %0d random transfers with other slaves and idle cycles", $realtime, count);
    idle_percent = 20;
    other_wait_max = 3;
    for (int i = 0; i < count; i++) begin
      kind = $urandom_range(0, 99);
      size = $urandom_range(0, 9) < 8 ? 3'($urandom_range(0, 2)) : 3'($urandom_range(3, 7));
      addr = $urandom_range(0, 9) < 8 ? 8'($urandom_range(0, 8'h3f)) : 8'($urandom);
      if (kind < 4) begin
        issue(1'b1, 1'b1, 8'h00, 3'($urandom_range(0, 2)), 32'($urandom_range(0, 1)), id);
      end else if (kind < 15) begin
        issue(1'b0, 1'($urandom), addr, size, $urandom, id);
      end else if (kind < 25) begin
        issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id);
      end else begin
        issue(1'b1, 1'($urandom), addr, size, $urandom, id);
      end
      if (queue.size() > 8) begin
        wait_done(id);
      end
      if ($urandom_range(0, 99) == 0) begin
        copy_cycles = $urandom_range(0, 80);
        drain_cycles = $urandom_range(0, 150);
      end
    end
    wait_done(id);
    idle_percent = 0;
    other_wait_max = 0;
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h0, id);
    wait_done(id);
    wait_idle(400);
    copy_cycles = 20;
    drain_cycles = 30;
  endtask

  // Error flag

  task automatic expect_error(input bit want, input string where);
    bit [31:0] status;
    bit        error;
    read_reg(8'h04, 3'd2, status, error);
    check(status[3] == want && !error, $sformatf("%s: STATUS 0x%08x, expected error %0d", where, status, want));
  endtask

  task automatic set_error();
    bit [31:0] value;
    bit        error;
    read_reg(8'h08 + 8'($urandom_range(0, 7)), 3'd0, value, error);
    check(error, "unmapped read not refused");
  endtask

  task automatic clear_error();
    bit error;
    write_reg(8'h04, 3'd2, $urandom | 32'h8, error);
    check(!error, "clearing write refused");
    expect_error(1'b0, "after a clearing write");
  endtask

  // Trace a data phase and the flag
  // Each cycle gives its response (w wait, e first ERROR cycle, o OKAY, E ERROR) and the flag in it.
  string flag_trace;

  task automatic trace_flag(input int id);
    flag_trace = "";
    while (!done.exists(id)) begin
      @(negedge hclk);
      if (data_busy && data_t.id == id && !done.exists(id)) begin
        flag_trace = {flag_trace, ahb_hreadyout ? (ahb_hresp ? "E" : "o") : (ahb_hresp ? "e" : "w"),
                      dut.status_error === 1'b1 ? "1" : (dut.status_error === 1'b0 ? "0" : "x")};
      end
    end
  endtask

  task automatic test_error_causes();
    bit [7:0]  addrs [9] = '{8'h08, 8'h0c, 8'h40, 8'hff, 8'h01, 8'h12, 8'h06, 8'h04, 8'h10};
    bit [2:0]  sizes [9] = '{3'd0, 3'd2, 3'd2, 3'd0, 3'd1, 3'd2, 3'd2, 3'd3, 3'd5};
    bit [31:0] value;
    bit        error;
    int        id_held;
    int        id_status;

    $display("%t test: error flag set by every cause of ERROR", $realtime);
    wait_idle(100);
    load_tables(1'b0);

    // Refuse unmapped, misaligned, oversized
    for (int i = 0; i < 9; i++) begin
      for (int write = 0; write < 2; write++) begin
        clear_error();
        if (write == 1) begin
          write_reg(addrs[i], sizes[i], $urandom | 32'h8, error);
        end else begin
          read_reg(addrs[i], sizes[i], value, error);
        end
        check(error, $sformatf("access at 0x%02x size %0d write %0d not refused", addrs[i], sizes[i], write));
        expect_error(1'b1, $sformatf("access at 0x%02x size %0d write %0d", addrs[i], sizes[i], write));
      end
    end

    // Refuse a table write while busy
    write_reg(8'h00, 3'd2, 32'h1, error);
    clear_error();
    write_reg(8'h14, 3'd0, $urandom, error);
    check(error, "table write while busy not refused");
    expect_error(1'b1, "table write while busy");
    write_reg(8'h00, 3'd2, 32'h0, error);
    wait_idle(200);

    // Refuse an enable after a reset
    set_error();
    reset_bus(4);
    expect_error(1'b0, "after an AHB reset");
    write_reg(8'h00, 3'd2, 32'h1, error);
    check(error, "enable with loaded 0 not refused");
    expect_error(1'b1, "refused enable");

    // Refuse held transfers
    for (int delay = 0; delay < 2; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        wait_queue_empty();
        clear_error();
        @(negedge hclk);
        bus_reset = 1'b1;
        repeat (4) begin
          @(negedge hclk);
        end
        if (kind == 0) begin
          issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_held);
        end else begin
          issue(1'b1, 1'b0, 8'h48, 3'd2, 32'h0, id_held);
        end
        queue[0].allow_waits = 1'b1;
        issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_status);
        idle_percent = 0;
        start_delay = delay;
        bus_reset = 1'b0;
        wait_done(id_status);
        check(result_error[id_held], $sformatf("held transfer %0d not refused", kind));
        check(result_waits[id_held] >= 1, $sformatf("transfer %0d sampled %0d cycle(s) after release not held", kind,
                                                    delay + 1));
        check(result_data[id_status][3] && !result_error[id_status],
              $sformatf("STATUS read behind a refused held transfer %0d: 0x%08x", kind, result_data[id_status]));
      end
    end
    wait_idle(100);
  endtask

  // Write STATUS every way
  task automatic test_error_writes();
    bit error;

    $display("%t test: writes to STATUS clear the flag, keep it or are refused", $realtime);
    wait_idle(100);
    for (int size = 0; size < 3; size++) begin
      set_error();
      write_reg(8'h04, 3'(size), $urandom | 32'h8, error);
      check(!error, $sformatf("write of size %0d to STATUS refused", size));
      expect_error(1'b0, $sformatf("write of size %0d with bit 3 at 1", size));
      write_reg(8'h04, 3'(size), $urandom & ~32'h8, error);
      expect_error(1'b0, $sformatf("write of size %0d with bit 3 at 0, flag at 0", size));
      set_error();
      write_reg(8'h04, 3'(size), $urandom & ~32'h8, error);
      expect_error(1'b1, $sformatf("write of size %0d with bit 3 at 0, flag at 1", size));
    end

    // Write the lanes above byte 04
    for (int flag = 1; flag >= 0; flag--) begin
      if (flag == 1) begin
        set_error();
      end else begin
        clear_error();
      end
      for (int offset = 5; offset < 8; offset++) begin
        write_reg(8'(offset), 3'd0, 32'hffff_ffff, error);
        check(!error, $sformatf("byte write to 0x%02x refused", offset));
        expect_error(1'(flag), $sformatf("byte write to 0x%02x", offset));
      end
      write_reg(8'h06, 3'd1, 32'hffff_ffff, error);
      check(!error, "halfword write to 0x06 refused");
      expect_error(1'(flag), "halfword write to 0x06");
    end

    // Write misaligned and oversized
    for (int offset = 5; offset < 8; offset += 2) begin
      clear_error();
      write_reg(8'(offset), 3'd1, 32'hffff_ffff, error);
      check(error, $sformatf("halfword write to 0x%02x not refused", offset));
      expect_error(1'b1, $sformatf("halfword write to 0x%02x", offset));
    end
    for (int size = 3; size < 8; size++) begin
      clear_error();
      write_reg(8'h04, 3'(size), $urandom | 32'h8, error);
      check(error, $sformatf("write of size %0d to STATUS not refused", size));
      expect_error(1'b1, $sformatf("write of size %0d to STATUS", size));
    end
  endtask

  // Meet clears and ERRORs
  task automatic test_error_edges();
    int        id_first;
    int        id_next;
    bit        error;

    $display("%t test: error flag where a clear and an ERROR meet", $realtime);
    wait_idle(100);
    idle_percent = 0;

    // Clear, then an unmapped read
    // Both act at one edge, and the set wins.
    set_error();
    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
    issue(1'b1, 1'b0, 8'h44, 3'd0, 32'h0, id_next);
    trace_flag(id_next);
    check(flag_trace == "e1E1", $sformatf("unmapped read right after a clear: %s, expected e1E1", flag_trace));
    expect_error(1'b1, "clear, then at once an unmapped read");

    // Clear, then read STATUS
    issue(1'b1, 1'b1, 8'h04, 3'd0, 32'hff, id_first);
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_next);
    wait_done(id_next);
    check(!result_data[id_next][3], "STATUS read right after a clear returned error 1");

    // Read STATUS right after an ERROR
    issue(1'b1, 1'b0, 8'h41, 3'd1, 32'h0, id_first);
    issue(1'b1, 1'b0, 8'h04, 3'd1, 32'h0, id_next);
    wait_done(id_next);
    check(result_error[id_first] && result_data[id_next][3], "STATUS read right after an ERROR returned error 0");

    // Clear right after an ERROR
    issue(1'b1, 1'b1, 8'h06, 3'd2, 32'h0, id_first);
    issue(1'b1, 1'b1, 8'h04, 3'd1, 32'h8, id_next);
    trace_flag(id_next);
    check(result_error[id_first] && flag_trace == "o1", $sformatf("clear right after an ERROR: %s, expected o1",
                                                                  flag_trace));
    expect_error(1'b0, "ERROR, then at once a clear");

    // Clear, then refuse an enable
    reset_bus(4);
    set_error();
    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_next);
    trace_flag(id_next);
    check(flag_trace == "w0e1E1", $sformatf("refused enable right after a clear: %s, expected w0e1E1", flag_trace));
    expect_error(1'b1, "clear, then at once a refused enable");

    // Clear, then a judged disable
    set_error();
    issue(1'b1, 1'b1, 8'h04, 3'd2, 32'h8, id_first);
    issue(1'b1, 1'b1, 8'h00, 3'd0, 32'h0, id_next);
    trace_flag(id_next);
    check(flag_trace == "w0o0", $sformatf("disable right after a clear: %s, expected w0o0", flag_trace));
    expect_error(1'b0, "clear, then at once a judged disable");
  endtask

  // Meet the AHB reset with the flag
  task automatic test_error_reset();
    int        id_first;
    int        id_next;
    bit        error;

    $display("%t test: error flag and the AHB reset", $realtime);
    wait_idle(100);
    load_tables(1'b0);
    write_reg(8'h00, 3'd2, 32'h1, error);
    wait_core(CORE_RUN, 400);
    write_reg(8'h20, 3'd2, $urandom, error);
    check(error, "table write while running not refused");

    // Read STATUS first after the reset
    wait_queue_empty();
    @(negedge hclk);
    bus_reset = 1'b1;
    repeat (4) begin
      @(negedge hclk);
    end
    issue(1'b1, 1'b0, 8'h04, 3'd2, 32'h0, id_first);
    queue[0].allow_waits = 1'b1;
    idle_percent = 0;
    start_delay = 0;
    bus_reset = 1'b0;
    wait_done(id_first);
    check(!result_error[id_first] && !result_data[id_first][3],
          $sformatf("first STATUS read after an AHB reset in mid-traffic: 0x%08x", result_data[id_first]));
    wait_idle(400);

    // Refuse an enable just before hresetn falls
    set_error();
    clear_error();
    wait_queue_empty();
    @(negedge hclk);
    issue(1'b1, 1'b1, 8'h00, 3'd2, 32'h1, id_first);
    @(negedge hclk);
    pin_reset = 1'b1;
    trace_flag(id_first);
    check(result_error[id_first] && result_reset_edge[id_first] && flag_trace == "w0e1E1",
          $sformatf("refused enable before the reset: error %0d, at the first reset edge %0d, cycles %s",
                    result_error[id_first], result_reset_edge[id_first], flag_trace));
    repeat (3) begin
      @(negedge hclk);
    end
    pin_reset = 1'b0;
    @(negedge hrst);
    @(negedge hclk);
    expect_error(1'b0, "after a refused enable that ended at the first edge of the reset");
    wait_idle(20);
  endtask

  task automatic summary();
    $display("mlse_regs_tb: %0d transfers, %0d copies, %0d checks", next_id, copies_started, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
  endtask

  // Stop a hung run
  initial begin
    #2ms;
    fail("watchdog expired");
    summary();
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("control")) begin
      use_control = 1'b1;
    end
    $display("mlse_regs_tb: core side is %s", use_control ? "mlse_control" : "the behavioural model");

    // Start both domains in reset
    repeat (6) begin
      @(negedge hclk);
    end
    rst_n = 1'b1;
    bus_reset = 1'b0;
    @(negedge hrst);
    checking = 1'b1;
    wait_idle(20);
    expect_status(1'b1, "after power-on reset");

    test_first_cycle(0, 1'b0);
    test_first_cycle(0, 1'b1);
    test_first_cycle(1, 1'b0);
    test_first_cycle(2, 1'b1);
    test_first_cycle_ctrl(0, 1'b1);
    test_first_cycle_ctrl(1, 1'b1);
    test_first_cycle_ctrl(0, 1'b0);
    test_first_cycle_ctrl(1, 1'b0);
    test_reset_keeps();
    test_sizes();
    test_busy_states();
    test_set_clear_write();
    test_reenable_in_drain();
    test_ahb_reset_acked();
    test_core_reset_acked();
    test_loading();
    test_cut_write();
    test_error_causes();
    test_error_writes();
    test_error_edges();
    test_error_reset();
    test_random(4000);

    wait_queue_empty();
    check(dut_table_writes == ok_table_writes,
          $sformatf("slave performed %0d table writes, bus completed %0d", dut_table_writes, ok_table_writes));
    check(dut_ctrl_writes == ok_ctrl_writes,
          $sformatf("slave performed %0d CTRL writes, bus completed %0d", dut_ctrl_writes, ok_ctrl_writes));
    if (use_control) begin
      check(copies_checked > 0, "no copy compared");
    end
    summary();
    $finish;
  end

endmodule
