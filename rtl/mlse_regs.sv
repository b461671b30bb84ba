// AHB registers and tables

module mlse_regs
  import mlse_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        table_req,
  input  logic        table_ack,
  output logic [8*TABLE_ENTRIES-1:0] tables
);

  typedef enum logic [1:0] {
    H_IDLE,
    H_REQ,
    H_ACK,
    H_DROP
  } handshake_t;

  localparam logic [5:0] CTRL_WORD = 6'd0;
  localparam logic [5:0] STATUS_WORD = 6'd1;
  localparam logic [3:0] TABLE_FIRST_WORD = 4'd4;

  logic       access_valid;
  logic [7:0] access_addr;
  logic       access_write;
  logic [2:0] access_size;

  logic       transfer;
  logic       phase_error;
  logic       held;
  logic       held_error;
  logic       hold_q;

  logic       ready_q;
  logic       resp_q;

  logic       data_done;
  logic       write_done;
  logic [3:0] lane_enable;
  logic       ctrl_write;
  logic       table_write;
  logic [TABLE_ENTRIES-1:0] entry_write;
  logic       table_clk;
  logic [TABLE_ENTRIES-1:0] entry_loaded;
  logic       loaded;
  logic       enable_check;
  logic       enable_refused;
  logic       error_set;
  logic       error_clear;
  logic       status_error;

  logic       enable;
  logic       enable_next;
  handshake_t handshake;
  handshake_t handshake_next;
  logic       ack_sync;
  logic       busy;
  logic       busy_next;

  logic [31:0] table_word [16];

  // Decode the window
  function automatic logic in_tables(logic [7:0] addr);
    return addr[7:6] == 2'b00 && addr[5:4] != 2'b00;
  endfunction

  function automatic logic access_error(logic [7:0] addr, logic [2:0] size, logic write, logic locked);
    logic aligned;
    logic mapped;
    aligned = size == 3'd0 || (size == 3'd1 && !addr[0]) || (size == 3'd2 && addr[1:0] == 2'b00);
    mapped = in_tables(addr) || addr[7:3] == 5'd0;
    return !aligned || !mapped || (in_tables(addr) && write && locked);
  endfunction

  // Capture the address phase
  // These flops have no reset. In reset they sample every cycle, since HREADY is this slave's own HREADYOUT,
  // whose state is unknown at power-up, and the master's idle HSEL and HTRANS then clear the valid bit. A transfer
  // held in reset keeps them.
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    if (ahb_hready || (hrst && !held)) begin
      access_valid <= transfer;
      access_addr <= ahb_haddr;
      access_write <= ahb_hwrite;
      access_size <= ahb_hsize;
    end
  end

  // Judge the transfer sampled at this edge, which is read only where HREADY is 1, and table writes against busy as
  // it stands in their data phase
  assign phase_error = ahb_hsel && ahb_htrans[1] && access_error(ahb_haddr, ahb_hsize, ahb_hwrite, busy_next);

  // Hold a write to CTRL byte 0 while the tables are not loaded
  // Its data is known only in the data phase, so it gets one wait state and is judged there.
  assign enable_check = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 8'h00 && !loaded;

  // Judge a held transfer once the reset or the wait has ended
  assign held = !ready_q && !resp_q;
  assign enable_refused = access_write && access_addr == 8'h00 && ahb_hwdata[0] && !loaded;
  assign held_error = access_error(access_addr, access_size, access_write, busy_next) || enable_refused;

  // Note a transfer sampled in reset
  // The master is idle while hresetn is low, so a transfer can come only at the last two edges of the internal
  // reset, after the master has left its own. The flag lasts one edge, which carries the wait from the first of
  // them to the end of the reset, and is defined after the first edge of any reset.
  always_ff @(posedge hclk) begin
    hold_q <= hrst && transfer;
  end

  // Drive the response
  // A transfer sampled while the internal reset is asserted is held with wait states and decoded at the first edge
  // after the reset, so no transfer is taken in reset and none is lost. Otherwise reset drives an idle response,
  // and ends an ERROR in progress with its second cycle.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      if (transfer) begin
        ready_q <= 1'b0;
        resp_q <= 1'b0;
      end else if (!hold_q) begin
        ready_q <= 1'b1;
        resp_q <= resp_q && !ready_q;
      end
    end else if (held) begin
      ready_q <= !held_error;
      resp_q <= held_error;
    end else if (ahb_hready) begin
      ready_q <= !phase_error && !enable_check;
      resp_q <= phase_error;
    end else if (resp_q) begin
      ready_q <= 1'b1;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;

  // Note the first cycle of every ERROR response
  // These are the edges at which the response flops take ready 0 with resp 1, whatever the cause.
  assign error_set = held ? held_error : ahb_hready && phase_error;

  // Keep the error flag until a write of 1 clears it
  // A new ERROR wins over a clear at the same edge, so that no error is lost.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      status_error <= 1'b0;
    end else if (error_set) begin
      status_error <= 1'b1;
    end else if (error_clear) begin
      status_error <= 1'b0;
    end
  end

  // Complete an OKAY data phase
  assign data_done = access_valid && ready_q && !resp_q && ahb_hready;
  assign write_done = data_done && access_write;

  // Select byte lanes
  always_comb begin
    case (access_size[1:0])
      2'd0: lane_enable = 4'b0001 << access_addr[1:0];
      2'd1: lane_enable = access_addr[1] ? 4'b1100 : 4'b0011;
      default: lane_enable = 4'b1111;
    endcase
  end

  assign ctrl_write = write_done && access_addr[7:2] == CTRL_WORD && lane_enable[0];
  assign error_clear = write_done && access_addr[7:2] == STATUS_WORD && lane_enable[0] && ahb_hwdata[3];
  assign table_write = write_done && in_tables(access_addr);

  // Update enable
  assign enable_next = ctrl_write ? ahb_hwdata[0] : enable;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // Synchronize the core acknowledge
  mlse_sync u_ack_sync (
    .clk (hclk),
    .d   (table_ack),
    .q   (ack_sync)
  );

  // Step the enable handshake
  always_comb begin
    handshake_next = handshake;
    case (handshake)
      H_IDLE: begin
        if (enable) begin
          handshake_next = H_REQ;
        end
      end
      H_REQ: begin
        if (ack_sync) begin
          handshake_next = H_ACK;
        end
      end
      H_ACK: begin
        if (!enable) begin
          handshake_next = H_DROP;
        end
      end
      default: begin
        if (!ack_sync) begin
          handshake_next = H_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      handshake <= H_DROP;
    end else begin
      handshake <= handshake_next;
    end
  end

  // Drive the request from a flop of its own, because it crosses to the core clock
  always_ff @(posedge hclk) begin
    if (hrst) begin
      table_req <= 1'b0;
    end else begin
      table_req <= handshake_next == H_REQ || handshake_next == H_ACK;
    end
  end

  assign busy = enable || handshake != H_IDLE;
  assign busy_next = enable_next || handshake_next != H_IDLE;

  // Select table entries to write
  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry_write
    assign entry_write[i] = table_write && access_addr[5:2] == TABLE_FIRST_WORD + 4'(i / 4) && lane_enable[i % 4];
  end

  // Gate the table clock
  mlse_clock_gate u_table_gate (
    .clk       (hclk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Store the tables
  // The entries have no reset. The core can still be copying them when an AHB reset comes, and they must not change
  // until it has seen the request fall and dropped its acknowledge.
  always_ff @(posedge table_clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (entry_write[i]) begin
        tables[8*i +: 8] <= ahb_hwdata[8*(i % 4) +: 8];
      end
    end
  end

  // Note which entries have been written since the AHB reset
  always_ff @(posedge hclk) begin
    if (hrst) begin
      entry_loaded <= '0;
    end else begin
      entry_loaded <= entry_loaded | entry_write;
    end
  end

  assign loaded = &entry_loaded;

  // Read back, with the words below the tables at zero so that every index is defined
  for (genvar w = 0; w < 16; w++) begin : g_table_word
    if (w < TABLE_FIRST_WORD) begin : g_below
      assign table_word[w] = '0;
    end else begin : g_table
      assign table_word[w] = tables[32*(w-TABLE_FIRST_WORD) +: 32];
    end
  end

  always_comb begin
    ahb_hrdata = '0;
    if (in_tables(access_addr)) begin
      ahb_hrdata = table_word[access_addr[5:2]];
    end else if (access_addr[7:2] == CTRL_WORD) begin
      ahb_hrdata[0] = enable;
    end else if (access_addr[7:2] == STATUS_WORD) begin
      ahb_hrdata[0] = !busy;
      ahb_hrdata[1] = ack_sync;
      ahb_hrdata[2] = loaded;
      ahb_hrdata[3] = status_error;
      ahb_hrdata[11:8] = 4'(NUM_UNITS);
    end
  end

endmodule
