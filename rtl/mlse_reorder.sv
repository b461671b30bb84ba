// Output buffer and decision ports

module mlse_reorder
  import mlse_pkg::*;
#(
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stream_clear,

  input  logic [1:0]       ob_request,
  input  logic [1:0][5:0]  ob_tag,
  input  logic [1:0][1:0]  ob_word,
  input  logic [1:0][63:0] ob_data,
  output logic [1:0]       ob_grant,

  output logic             west_dec_valid,
  output logic [11:0]      west_dec_data,
  output logic             east_dec_valid,
  output logic [11:0]      east_dec_data,

  output logic             busy
);

  localparam int OB_WORDS = 3 * OB_SLOTS;

  logic clear;

  logic [OB_SLOTS-1:0] slot_valid;

  logic [5:0]  read_slot;
  logic [1:0]  read_word;
  logic [6:0]  read_addr;
  logic        read_pending;
  logic        read_go;
  logic        read_last;
  logic [63:0] read_data;
  logic        buffer_access;
  logic        buffer_clock_enable;
  logic        buffer_clk;

  logic            write_engine;
  logic            write_priority;
  logic            write_go;
  logic [5:0]      write_tag;
  logic [1:0]      write_word;
  logic [1:0][6:0] engine_addr;
  logic [6:0]      write_addr;

  logic [63:0] low_word;
  logic [63:0] high_word;
  logic        low_valid;
  logic        high_valid;
  logic        low_valid_kept;
  logic        high_valid_kept;
  logic        read_slot_valid;
  logic [3:0]  position;
  logic [71:0] window;
  logic [11:0] beat;
  logic        emit;
  logic        shift;

  logic        output_valid;
  logic [11:0] output_data;
  logic        middle_valid;
  logic [11:0] middle_data;
  logic        east_stage_valid;
  logic [11:0] east_stage_data;
  logic        west_port_valid;
  logic [11:0] west_port_data;
  logic        east_port_valid;
  logic [11:0] east_port_data;

  assign clear = rst || stream_clear;

  // Read the next word of the stream
  // Two words are buffered at most, counting the one on rd_out, so an arriving word always has a place.
  always_comb begin
    read_slot_valid = 1'b0;
    for (int s = 0; s < OB_SLOTS; s++) begin
      if (read_slot == 6'(s)) begin
        read_slot_valid = slot_valid[s];
      end
    end
  end

  assign read_go = read_slot_valid && !(low_valid && (high_valid || read_pending));
  assign read_last = read_go && read_word == 2'd2;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_slot <= '0;
      read_word <= '0;
      read_addr <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        read_addr <= (read_addr == 7'(OB_WORDS - 1)) ? 7'd0 : read_addr + 7'd1;
        read_word <= read_last ? 2'd0 : read_word + 2'd1;
      end
      if (read_last) begin
        read_slot <= (read_slot == 6'(OB_SLOTS - 1)) ? 6'd0 : read_slot + 6'd1;
      end
    end
  end

  // Grant an engine write when no read is due
  assign write_engine = (ob_request == 2'b11) ? write_priority : ob_request[1];
  assign write_go = |ob_request && !read_go;
  assign ob_grant[0] = write_go && !write_engine;
  assign ob_grant[1] = write_go && write_engine;
  assign write_tag = ob_tag[write_engine];
  assign write_word = ob_word[write_engine];

  // Form both addresses ahead of the engine select
  for (genvar e = 0; e < 2; e++) begin : g_engine_addr
    assign engine_addr[e] = {ob_tag[e], 1'b0} + {1'b0, ob_tag[e]} + {5'd0, ob_word[e]};
  end

  assign write_addr = engine_addr[write_engine];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_priority <= 1'b0;
    end else if (write_go) begin
      write_priority <= !write_engine;
    end
  end

  // Gate the buffer's clock by its access
  // The unit testbenches elaborate this module alone, without the clock gate's files, and give the buffer the free
  // clock. The block's top always gates it.
  assign buffer_access = read_go || write_go;
  assign buffer_clock_enable = buffer_access;

  if (SRAM_CLOCK_GATES) begin : g_buffer_gate
    mlse_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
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
      access_seen <= buffer_access === 1'b1;
      judged <= armed && rst === 1'b0 && scan_en === 1'b0;
      if (rst === 1'b1) begin
        armed <= 1'b1;
      end
    end

    always @(posedge buffer_clk) begin
      edges <= edges + 1;
    end

    always @(negedge clk) begin
      if (judged && (edges != edges_checked) != access_seen) begin
        $error("mlse_reorder: SRAM clock edge %0s an access", access_seen ? "missing in" : "without");
      end
      edges_checked <= edges;
    end
`endif
  end else begin : g_buffer_free
    assign buffer_clk = clk;
  end

  mlse_sram u_ob (
    .clk   (buffer_clk),
    .ce    (buffer_access),
    .we    (!read_go),
    .addr  (read_go ? read_addr : write_addr),
    .wdata (ob_data[write_engine]),
    .rdata (read_data)
  );

  // Mark complete blocks
  always_ff @(posedge clk) begin
    if (clear) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < OB_SLOTS; s++) begin
        if (write_go && write_word == 2'd0 && write_tag == 6'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (read_last && read_slot == 6'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Cut beats from the two-word window
  // A beat starts at bit 4 * position of the low word and may run into the high one.
  assign window = {high_word[7:0], low_word};
  assign emit = low_valid && (position <= 4'd13 || high_valid);
  assign shift = emit && position >= 4'd13;
  assign low_valid_kept = shift ? high_valid : low_valid;
  assign high_valid_kept = shift ? 1'b0 : high_valid;

  always_comb begin
    beat = '0;
    for (int p = 0; p < 16; p++) begin
      if (position == 4'(p)) begin
        beat = window[4*p +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      position <= '0;
    end else begin
      low_valid <= low_valid_kept || read_pending;
      high_valid <= high_valid_kept || (read_pending && low_valid_kept);
      if (emit) begin
        position <= position + 4'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      low_word <= high_word;
    end
    if (read_pending) begin
      if (low_valid_kept) begin
        high_word <= read_data;
      end else begin
        low_word <= read_data;
      end
    end
  end

  // Output register beside OB
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      output_data <= beat;
    end
  end

  // West middle stage and matching east stage
  // Both hold the same beat but are placed apart, one toward each edge, so neither may be merged away.
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      east_stage_valid <= 1'b0;
      west_port_valid <= 1'b0;
      east_port_valid <= 1'b0;
    end else begin
      middle_valid <= output_valid;
      east_stage_valid <= output_valid;
      west_port_valid <= middle_valid;
      east_port_valid <= east_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= output_data;
    east_stage_data <= output_data;
    west_port_data <= middle_data;
    east_port_data <= east_stage_data;
  end

  // Gate valids with reset
  assign west_dec_valid = west_port_valid && !rst;
  assign west_dec_data = west_port_data;
  assign east_dec_valid = east_port_valid && !rst;
  assign east_dec_data = east_port_data;

  assign busy = |slot_valid || read_pending || low_valid || high_valid || output_valid || middle_valid
                || east_stage_valid || west_port_valid || east_port_valid;

  // Check that no block is overwritten before it is sent
  always_ff @(posedge clk) begin
    if (!clear && write_go) begin
      assert (!slot_valid[write_tag])
        else $error("OB slot %0d written while its block is still waiting", write_tag);
      assert (write_tag < 6'(OB_SLOTS))
        else $error("OB tag %0d out of range", write_tag);
    end
  end

endmodule
