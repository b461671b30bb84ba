// Core enable control and table copy

module mlse_control
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       table_req,
  output logic                       table_ack,
  input  logic [8*TABLE_ENTRIES-1:0] tables,

  output logic                       table_strobe,
  output logic [5:0]                 table_index,
  output logic [7:0]                 table_value,
  output logic                       accept,
  output logic                       stream_clear,

  input  logic                       input_busy,
  input  logic                       scatter_busy,
  input  logic [NUM_UNITS-1:0]       unit_busy,
  input  logic [1:0]                 traceback_busy,
  input  logic                       reorder_busy
);

  typedef enum logic [1:0] {
    C_IDLE,
    C_COPY,
    C_RUN,
    C_DRAIN
  } control_t;

  localparam logic [5:0] LAST_ENTRY = 6'(TABLE_ENTRIES - 1);

  // Idle samples needed to leave the drain, counted from its first cycle.
  // The first three cover the last beat that the input can still accept after accept falls
  // and the latency of its busy; the last two bridge hand-off gaps between units.
  localparam logic [2:0] DRAIN_IDLE_LAST = 3'd4;

  logic       req_sync;
  control_t   state;
  control_t   state_next;
  logic       copy_step;
  logic [5:0] copy_index;
  logic [7:0] table_entry [64];
  logic       idle_q;
  logic [2:0] idle_count;
  logic       drained;

  // Synchronize the request
  mlse_sync u_req_sync (
    .clk (clk),
    .d   (table_req),
    .q   (req_sync)
  );

  // Register the combined idle
  always_ff @(posedge clk) begin
    idle_q <= !(input_busy || scatter_busy || |unit_busy || |traceback_busy || reorder_busy);
  end

  // Count consecutive idle cycles in the drain
  always_ff @(posedge clk) begin
    if (rst || state != C_DRAIN || !idle_q) begin
      idle_count <= '0;
    end else if (idle_count != DRAIN_IDLE_LAST) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  assign drained = idle_q && idle_count == DRAIN_IDLE_LAST;

  // Step the control state
  always_comb begin
    state_next = state;
    case (state)
      C_IDLE: begin
        if (req_sync) begin
          state_next = C_COPY;
        end
      end
      C_COPY: begin
        if (!req_sync) begin
          state_next = C_IDLE;
        end else if (copy_index == LAST_ENTRY) begin
          state_next = C_RUN;
        end
      end
      C_RUN: begin
        if (!req_sync) begin
          state_next = C_DRAIN;
        end
      end
      default: begin
        if (drained) begin
          state_next = C_IDLE;
        end
      end
    endcase
  end

  // Register the state and its decoded outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= C_IDLE;
      table_ack <= 1'b0;
      accept <= 1'b0;
      stream_clear <= 1'b1;
    end else begin
      state <= state_next;
      table_ack <= state_next != C_IDLE;
      accept <= state_next == C_RUN;
      stream_clear <= state_next == C_IDLE || state_next == C_COPY;
    end
  end

  // Walk the entries while the request holds
  assign copy_step = state == C_COPY && req_sync;

  always_ff @(posedge clk) begin
    if (rst || !copy_step) begin
      copy_index <= '0;
    end else begin
      copy_index <= copy_index + 6'd1;
    end
  end

  // Fill the unused top of the index range, so that every index is defined
  for (genvar i = 0; i < 64; i++) begin : g_entry
    if (i < TABLE_ENTRIES) begin : g_table
      assign table_entry[i] = tables[8*i +: 8];
    end else begin : g_unused
      assign table_entry[i] = '0;
    end
  end

  // Drive the table bus
  always_ff @(posedge clk) begin
    if (rst) begin
      table_strobe <= 1'b0;
    end else begin
      table_strobe <= copy_step;
    end
  end

  // Sample the hclk tables only in a copy step, while the handshake holds them static
  always_ff @(posedge clk) begin
    if (copy_step) begin
      table_index <= copy_index;
      table_value <= table_entry[copy_index];
    end
  end

endmodule
