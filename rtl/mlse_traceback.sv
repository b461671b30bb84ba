// Survivor bank and traceback engine

module mlse_traceback #(
  parameter int LOCAL_UNITS = 3,
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         stream_clear,

  input  logic [LOCAL_UNITS-1:0]       sv_valid,
  input  logic [LOCAL_UNITS-1:0][4:0]  sv_addr,
  input  logic [LOCAL_UNITS-1:0][63:0] sv_data,
  output logic [LOCAL_UNITS-1:0]       sv_accept,

  input  logic [LOCAL_UNITS-1:0]       job_valid,
  input  logic [LOCAL_UNITS-1:0]       job_slot,
  input  logic [LOCAL_UNITS-1:0][1:0]  job_state,
  input  logic [LOCAL_UNITS-1:0][5:0]  job_tag,

  output logic                         ob_request,
  output logic [5:0]                   ob_tag,
  output logic [1:0]                   ob_word,
  output logic [63:0]                  ob_data,
  input  logic                         ob_grant,

  output logic                         busy
);

  localparam int COUNT_BITS = $clog2(LOCAL_UNITS + 1);

  typedef struct packed {
    logic [1:0] unit;
    logic       slot;
    logic [1:0] state;
    logic [5:0] tag;
  } job_t;

  logic clear;

  logic [LOCAL_UNITS-1:0] write_request;
  logic [LOCAL_UNITS-1:0] write_upper;
  logic [LOCAL_UNITS-1:0] write_pick;
  logic [LOCAL_UNITS-1:0] write_grant;
  logic [1:0]             write_pointer;
  logic [1:0]             write_pointer_next;
  logic [6:0]             accepted_addr;
  logic [63:0]            accepted_data;
  logic                   write_valid;
  logic [6:0]             write_addr;
  logic [63:0]            write_data;

  job_t                  queue [LOCAL_UNITS];
  job_t                  queue_next [LOCAL_UNITS];
  logic [COUNT_BITS-1:0] queue_count;
  int                    queue_fill;

  logic       active;
  logic [1:0] active_unit;
  logic       active_slot;
  logic [1:0] active_state;
  logic [5:0] active_tag;
  logic [3:0] active_word;
  logic       word_closes_group;
  logic       read_go;
  logic       read_last;
  logic       job_start;
  logic [63:0] read_data;
  logic        bank_access;
  logic        bank_clock_enable;
  logic        bank_clk;

  logic       fetch_valid;
  logic [3:0] fetch_word;
  logic [5:0] fetch_tag;
  logic [1:0] fetch_state;

  logic        trace_valid;
  logic [3:0]  trace_word;
  logic [5:0]  trace_tag;
  logic [63:0] survivor_word;
  logic [1:0]  trace_state;
  logic [1:0]  trace_state_next;
  logic [15:0] trace_symbols;
  logic        trace_closes_group;
  logic [47:0] decided;

  logic [3:0][1:0] slot_pending;

  assign clear = rst || stream_clear;

  // Pick one unit write, round robin from the pointer
  always_comb begin
    write_request = sv_valid & ~sv_accept;
    write_upper = write_request & ~((LOCAL_UNITS'(1) << write_pointer) - LOCAL_UNITS'(1));
    write_pick = (write_upper != '0) ? write_upper : write_request;
    write_grant = write_pick & (~write_pick + LOCAL_UNITS'(1));
    write_pointer_next = write_pointer;
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (write_grant[l]) begin
        write_pointer_next = (l == LOCAL_UNITS - 1) ? 2'd0 : 2'(l + 1);
      end
    end
  end

  // Accept one cycle after the grant
  always_ff @(posedge clk) begin
    if (clear) begin
      sv_accept <= '0;
      write_pointer <= '0;
    end else begin
      sv_accept <= write_grant;
      write_pointer <= write_pointer_next;
    end
  end

  // Select the accepted word
  always_comb begin
    accepted_addr = '0;
    accepted_data = '0;
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (sv_accept[l]) begin
        accepted_addr = accepted_addr | {2'(l), sv_addr[l]};
        accepted_data = accepted_data | sv_data[l];
      end
    end
  end

  // Register the bank write
  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |(sv_accept & sv_valid);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= accepted_addr;
    write_data <= accepted_data;
  end

  // Shift out the started job and append new ones
  always_comb begin
    queue_fill = int'(queue_count) - int'(job_start);
    for (int k = 0; k < LOCAL_UNITS; k++) begin
      queue_next[k] = job_start ? queue[(k + 1 < LOCAL_UNITS) ? k + 1 : k] : queue[k];
    end
    for (int l = 0; l < LOCAL_UNITS; l++) begin
      if (job_valid[l]) begin
        for (int k = 0; k < LOCAL_UNITS; k++) begin
          if (k == queue_fill) begin
            queue_next[k] = '{unit: 2'(l), slot: job_slot[l], state: job_state[l], tag: job_tag[l]};
          end
        end
        queue_fill = queue_fill + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= COUNT_BITS'(queue_fill);
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  // Read in free cycles
  // A group's last word waits for an empty OB buffer, so the group can always be handed over.
  assign word_closes_group = active_word[1:0] == 2'd2 && active_word != 4'd14;
  assign read_go = active && !write_valid && !(ob_request && word_closes_group);
  assign read_last = read_go && active_word == 4'd2;
  assign job_start = queue_count != '0 && (!active || read_last);

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
    end else if (job_start) begin
      active <= 1'b1;
    end else if (read_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      active_unit <= queue[0].unit;
      active_slot <= queue[0].slot;
      active_state <= queue[0].state;
      active_tag <= queue[0].tag;
      active_word <= 4'd15;
    end else if (read_go) begin
      active_word <= active_word - 4'd1;
    end
  end

  // Gate the bank's clock by its access
  // The unit testbenches elaborate this module alone, without the clock gate's files, and give the bank the free
  // clock. The block's top always gates it.
  assign bank_access = write_valid || read_go;
  assign bank_clock_enable = bank_access;

  if (SRAM_CLOCK_GATES) begin : g_bank_gate
    mlse_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

`ifndef SYNTHESIS
    // Check that the SRAM sees an edge in exactly its access cycles, once a reset has defined the state
    // Each cycle is judged by the reset and the test enable as they stand at the rising edge that opens it.
    logic        armed;
    logic        access_seen;
    logic        judged;
    int unsigned edges;
    int unsigned edges_checked;

    initial begin
      armed = 1'b0;
      judged = 1'b0;
    end

    always @(posedge clk) begin
      access_seen <= bank_access === 1'b1;
      judged <= armed && rst === 1'b0 && scan_en === 1'b0;
      if (rst === 1'b1) begin
        armed <= 1'b1;
      end
    end

    always @(posedge bank_clk) begin
      edges <= edges + 1;
    end

    always @(negedge clk) begin
      if (judged && (edges != edges_checked) != access_seen) begin
        $error("mlse_traceback: SRAM clock edge %0s an access", access_seen ? "missing in" : "without");
      end
      edges_checked <= edges;
    end
`endif
  end else begin : g_bank_free
    assign bank_clk = clk;
  end

  mlse_sram u_sb (
    .clk   (bank_clk),
    .ce    (bank_access),
    .we    (write_valid),
    .addr  (write_valid ? write_addr : {active_unit, active_slot, active_word}),
    .wdata (write_data),
    .rdata (read_data)
  );

  // Follow the read
  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
      trace_valid <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      trace_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= active_word;
    fetch_tag <= active_tag;
    fetch_state <= active_state;
  end

  // Register the survivor word
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      survivor_word <= read_data;
      trace_word <= fetch_word;
      trace_tag <= fetch_tag;
    end
  end

  // Trace eight steps, newest first
  always_comb begin
    logic [1:0] state;
    logic [7:0] decisions;
    state = trace_state;
    for (int i = 7; i >= 0; i--) begin
      trace_symbols[2*i +: 2] = state;
      decisions = survivor_word[8*i +: 8];
      state = decisions[2*state +: 2];
    end
    trace_state_next = state;
  end

  assign trace_closes_group = trace_word[1:0] == 2'd2 && trace_word != 4'd14;

  // Load the start state as word 15 is fetched
  // The word traced in that cycle is the last of the previous job, whose final state is not needed.
  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_word == 4'd15) begin
      trace_state <= fetch_state;
    end else if (trace_valid) begin
      trace_state <= trace_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_valid) begin
      decided <= {decided[31:0], trace_symbols};
    end
  end

  // Hand a full group to OB
  always_ff @(posedge clk) begin
    if (clear) begin
      ob_request <= 1'b0;
    end else if (trace_valid && trace_closes_group) begin
      ob_request <= 1'b1;
    end else if (ob_grant) begin
      ob_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_valid && trace_closes_group) begin
      ob_tag <= trace_tag;
      ob_word <= trace_word[3:2];
      ob_data <= {decided, trace_symbols};
    end
  end

  assign busy = queue_count != '0 || active || fetch_valid || trace_valid || ob_request;

  // Find slots not yet read back
  always_comb begin
    slot_pending = '0;
    if (active) begin
      slot_pending[active_unit][active_slot] = 1'b1;
    end
    for (int k = 0; k < LOCAL_UNITS; k++) begin
      if (k < int'(queue_count)) begin
        slot_pending[queue[k].unit][queue[k].slot] = 1'b1;
      end
    end
  end

  // Check queue room and slot deadline
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (queue_fill <= LOCAL_UNITS)
        else $error("traceback job queue overflow");
      if (write_valid && write_addr[3:0] == 4'd2) begin
        assert (!slot_pending[write_addr[6:5]][write_addr[4]])
          else $error("local unit %0d rewrote survivor slot %0d before its traceback read word 2",
                      write_addr[6:5], write_addr[4]);
      end
    end
  end

endmodule
