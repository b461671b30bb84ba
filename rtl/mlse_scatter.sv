// Input banks and block scatter

module mlse_scatter
  import mlse_pkg::*;
#(
  parameter bit SRAM_CLOCK_GATES = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 stream_clear,
  input  logic                 packed_valid,
  output logic                 packed_ready,
  input  logic [63:0]          packed_data,
  input  logic [NUM_UNITS-1:0] unit_request,
  output logic [NUM_UNITS-1:0] scatter_load,
  output logic                 scatter_first,
  output logic [5:0]           scatter_tag,
  output logic [63:0]          scatter_data,
  output logic                 busy
);

  localparam int BANKS = 4;
  localparam int QUEUE_WORDS = 8;
  localparam int PAIRS = (NUM_UNITS + 1) / 2;
  localparam int HALVES = (PAIRS + 1) / 2;
  localparam logic [9:0] WINDOW_WORDS = 10'd512;
  localparam logic [9:0] LAST_WORD = 10'(BLOCK_WORDS - 1);
  localparam logic [9:0] UNIT_STEP = 10'(BLOCK_STRIDE_WORDS * NUM_UNITS);
  localparam logic [5:0] TAG_STEP = 6'(NUM_UNITS);
  localparam logic [5:0] TAG_LIMIT = 6'(OB_SLOTS);

  // Count the low zero bits of a step
  function automatic int low_zeros(input int value);
    int count;
    count = 0;
    while (count < 6 && value % (2 ** (count + 1)) == 0) begin
      count++;
    end
    return count;
  endfunction

  // A unit's block word and tag advance by steps whose low bits are zero, so those bits keep their start value and
  // are not stored.
  localparam int WORD_FIXED = low_zeros(BLOCK_STRIDE_WORDS * NUM_UNITS);
  localparam int TAG_FIXED = low_zeros(NUM_UNITS) < low_zeros(OB_SLOTS) ? low_zeros(NUM_UNITS) : low_zeros(OB_SLOTS);
  localparam int WORD_HIGH = 10 - WORD_FIXED;
  localparam int TAG_HIGH = 6 - TAG_FIXED;
  localparam logic [WORD_HIGH-1:0] UNIT_STEP_HIGH = WORD_HIGH'(UNIT_STEP >> WORD_FIXED);
  localparam logic [TAG_HIGH-1:0] TAG_STEP_HIGH = TAG_HIGH'(TAG_STEP >> TAG_FIXED);
  localparam logic [TAG_HIGH-1:0] TAG_LIMIT_HIGH = TAG_HIGH'(TAG_LIMIT >> TAG_FIXED);

  // Words that can still arrive once room runs out: the beat being packed, the three beats that
  // the registered ready can still admit and the carried samples make 30 samples, so three
  // words. The margin is exact, and an assertion below checks it.
  localparam logic [9:0] RESERVE_WORDS = 10'd3;

  typedef logic [NUM_UNITS-1:0] units_t;

  logic clear_q;

  logic [9:0]                   push_word_q;
  logic [QUEUE_WORDS-1:0]       pending_q;
  logic [63:0]                  queue_q [QUEUE_WORDS];
  logic [QUEUE_WORDS-1:0]       push_mask;
  logic [QUEUE_WORDS-1:0]       done_mask;
  logic [BANKS-1:0][7:0]        write_row_q;
  logic [BANKS-1:0][7:0]        write_row_next;
  logic [BANKS-1:0]             write_request;
  logic [BANKS-1:0]             write_go;
  logic [7:0]                   written_rows_q;
  logic [9:0]                   written_word;
  logic                         row_done;
  logic                         row_step_q;
  logic                         room;

  logic [BANKS-1:0]             bank_enable_q;
  logic [BANKS-1:0]             bank_write_q;
  logic [BANKS-1:0][6:0]        bank_address_q;
  logic [BANKS-1:0]             bank_slot_q;
  logic [BANKS-1:0][63:0]       bank_wdata;
  logic [BANKS-1:0][63:0]       bank_rdata;
  logic [BANKS-1:0]             bank_clock_enable;
  logic [BANKS-1:0]             bank_clk;

  units_t                       request_q;
  units_t                       outstanding_q;
  units_t                       eligible_q;
  units_t                       settle_q;
  logic [NUM_UNITS-1:0][1:0]    held_q;
  logic [NUM_UNITS-1:0][2:0]    phase_q;
  units_t                       pop;
  units_t                       critical_unit;
  logic [NUM_UNITS-1:0][9:0]    next_word_q;
  logic [NUM_UNITS-1:0][BANKS-1:0] next_bank_q;
  logic [NUM_UNITS-1:0][WORD_HIGH-1:0] block_word_high_q;
  logic [NUM_UNITS-1:0][9:0]    block_word;
  logic [NUM_UNITS-1:0][3:0]    word_index_q;
  logic [NUM_UNITS-1:0][TAG_HIGH-1:0] block_tag_high_q;
  logic [NUM_UNITS-1:0][5:0]    block_tag;
  logic [NUM_UNITS-1:0]         complete;
  units_t                       candidate;
  units_t                       critical;
  units_t                       normal;
  logic [NUM_UNITS-1:1]         critical_mask_q;
  logic [NUM_UNITS-1:1]         normal_mask_q;
  units_t                       critical_grant;
  units_t                       normal_grant;
  units_t                       grant;
  units_t                       above_grant;
  logic                         read_any;
  logic [9:0]                   read_word;
  logic                         read_first;
  logic [5:0]                   read_tag;
  logic [BANKS-1:0]             read_hit;

  logic                         issue_valid_q;
  logic [1:0]                   issue_bank_q;
  units_t                       issue_unit_q;
  logic                         issue_first_q;
  logic [5:0]                   issue_tag_q;
  logic                         fetch_valid_q;
  logic [1:0]                   fetch_bank_q;
  units_t                       fetch_unit_q;
  logic                         fetch_first_q;
  logic [5:0]                   fetch_tag_q;
  units_t                       load_q;
  logic                         first_q;
  logic [5:0]                   tag_q;
  logic [63:0]                  data_q;

  logic [NUM_UNITS-1:0][9:0]    distance_q;
  logic [7:0][9:0]              distance_padded;
  logic [9:0]                   distance_base_q;
  logic [PAIRS-1:0][9:0]        pair_least_q;
  logic [3:0][9:0]              pair_padded;
  logic [9:0]                   pair_base_q;
  logic [HALVES-1:0][9:0]       half_least_q;
  logic [1:0][9:0]              half_padded;
  logic [9:0]                   half_base_q;
  logic [9:0]                   least_q;
  logic [9:0]                   least_base_q;
  logic [9:0]                   free_word_q;

  // Register the stream clear once, since it resets several hundred flops
  always_ff @(posedge clk) begin
    clear_q <= rst || stream_clear;
  end

  // Lowest set bit
  function automatic units_t lowest(input units_t bits);
    return bits & (~bits + units_t'(1));
  endfunction

  // Round-robin pick above the last grant, else from the bottom. Unit 0 is never above a grant, so the masks
  // hold units 1 and up.
  function automatic units_t pick(input units_t bits, input units_t above);
    if ((bits & above) != '0) begin
      return lowest(bits & above);
    end
    return lowest(bits);
  endfunction

  // Smaller of two distances
  function automatic logic [9:0] least(input logic [9:0] a, input logic [9:0] b);
    return (a < b) ? a : b;
  endfunction

  // Queue packed words, one entry per word modulo 8
  always_comb begin
    push_mask = '0;
    push_mask[push_word_q[2:0]] = packed_valid;
  end

  always_ff @(posedge clk) begin
    if (packed_valid) begin
      queue_q[push_word_q[2:0]] <= packed_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      push_word_q <= '0;
      pending_q <= '0;
    end else begin
      push_word_q <= push_word_q + 10'(packed_valid);
      pending_q <= (pending_q & ~done_mask) | push_mask;
    end
  end

  // Write each bank's oldest queued word unless a unit reads that bank
  always_comb begin
    done_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_row_next[b] = write_row_q[b] + 8'd1;
      write_request[b] = pending_q[{write_row_q[b][0], 2'(b)}];
      write_go[b] = write_request[b] && !read_hit[b];
      done_mask[{write_row_q[b][0], 2'(b)}] = write_go[b];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      write_row_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (write_go[b]) begin
          write_row_q[b] <= write_row_next[b];
        end
      end
    end
  end

  // Count rows written in all four banks
  always_comb begin
    row_done = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      row_done = row_done && write_row_q[b] != written_rows_q;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      written_rows_q <= '0;
      row_step_q <= 1'b0;
    end else begin
      written_rows_q <= written_rows_q + 8'(row_done);
      row_step_q <= row_done;
    end
  end

  assign written_word = {written_rows_q, 2'b00};

  // Drive the banks from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= '0;
    end else begin
      bank_enable_q <= read_hit | write_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_q[b] <= !read_hit[b];
      bank_address_q[b] <= read_hit[b] ? read_word[8:2] : write_row_q[b][6:0];
      bank_slot_q[b] <= write_row_q[b][0];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[b] = bank_slot_q[b] ? queue_q[b + BANKS] : queue_q[b];
    end
  end

  // Gate each bank's clock by its enable
  // The unit testbenches elaborate this module alone, without the clock gate's files, and give the banks the free
  // clock. The block's top always gates them.
  assign bank_clock_enable = bank_enable_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_clock
    if (SRAM_CLOCK_GATES) begin : g_gate
      mlse_clock_gate u_gate (
        .clk       (clk),
        .enable    (bank_clock_enable[b]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[b])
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
        access_seen <= bank_enable_q[b] === 1'b1;
        judged <= armed && rst === 1'b0 && scan_en === 1'b0;
        if (rst === 1'b1) begin
          armed <= 1'b1;
        end
      end

      always @(posedge bank_clk[b]) begin
        edges <= edges + 1;
      end

      always @(negedge clk) begin
        if (judged && (edges != edges_checked) != access_seen) begin
          $error("mlse_scatter: bank %0d clock edge %0s an access", b, access_seen ? "missing in" : "without");
        end
        edges_checked <= edges;
      end
`endif
    end else begin : g_free
      assign bank_clk[b] = clk;
    end
  end

  mlse_sram u_ib0 (
    .clk   (bank_clk[0]),
    .ce    (bank_enable_q[0]),
    .we    (bank_write_q[0]),
    .addr  (bank_address_q[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mlse_sram u_ib1 (
    .clk   (bank_clk[1]),
    .ce    (bank_enable_q[1]),
    .we    (bank_write_q[1]),
    .addr  (bank_address_q[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mlse_sram u_ib2 (
    .clk   (bank_clk[2]),
    .ce    (bank_enable_q[2]),
    .we    (bank_write_q[2]),
    .addr  (bank_address_q[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mlse_sram u_ib3 (
    .clk   (bank_clk[3]),
    .ce    (bank_enable_q[3]),
    .we    (bank_write_q[3]),
    .addr  (bank_address_q[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // Check which units may take word 0 of their next block. Written words run from 12*NUM_UNITS
  // behind a waiting block's first word to 512 ahead of it, so 768 splits the wrapped distance.
  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      logic [9:0] ahead;
      ahead = written_word - block_word[u];
      complete[u] = ahead >= 10'd16 && ahead < 10'd768;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      request_q <= '0;
      eligible_q <= '0;
    end else begin
      request_q <= unit_request;
      for (int u = 0; u < NUM_UNITS; u++) begin
        eligible_q[u] <= word_index_q[u] != 4'd0 || complete[u];
      end
    end
  end

  // Mirror each unit's buffer: words held, current word included, and the step within it.
  // The unit steps whenever it holds a word, so the mirror tells how soon the next word is due.
  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      pop[u] = phase_q[u] == 3'd7;
      critical_unit[u] = held_q[u] == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      held_q <= '0;
      phase_q <= '0;
    end else begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        held_q[u] <= held_q[u] - 2'(pop[u]) + 2'(load_q[u]);
        if (held_q[u] != 2'd0) begin
          phase_q[u] <= phase_q[u] + 3'd1;
        end
      end
    end
  end

  // Serve units with no word behind their current one first, round robin in each class.
  // Such a unit needs its next word within 8 cycles, as at a start from idle, where word 1
  // follows word 0 and would otherwise wait behind every other unit.
  assign candidate = request_q & ~outstanding_q & eligible_q;
  assign critical = candidate & critical_unit;
  assign normal = candidate & ~critical_unit;
  assign critical_grant = pick(critical, {critical_mask_q, 1'b0});
  assign normal_grant = pick(normal, {normal_mask_q, 1'b0});
  assign grant = (critical != '0) ? critical_grant : normal_grant;
  assign read_any = candidate != '0;
  assign above_grant = ~((grant << 1) - units_t'(1));

  always_ff @(posedge clk) begin
    if (clear_q) begin
      critical_mask_q <= '0;
      normal_mask_q <= '0;
    end else if (critical != '0) begin
      critical_mask_q <= above_grant[NUM_UNITS-1:1];
    end else if (normal != '0) begin
      normal_mask_q <= above_grant[NUM_UNITS-1:1];
    end
  end

  // Select the granted unit's word
  always_comb begin
    read_word = '0;
    read_first = 1'b0;
    read_tag = '0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (grant[u]) begin
        read_word = read_word | next_word_q[u];
        read_first = read_first | (word_index_q[u] == 4'd0);
        read_tag = read_tag | block_tag[u];
      end
    end
  end

  // Decode the bank from each unit's one-hot copy, off the word mux
  always_comb begin
    read_hit = '0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      read_hit = read_hit | (grant[u] ? next_bank_q[u] : '0);
    end
  end

  // Rebuild each unit's block word and tag from their stored high bits
  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      block_word[u] = (10'(block_word_high_q[u]) << WORD_FIXED) | 10'((BLOCK_STRIDE_WORDS * u) % (2 ** WORD_FIXED));
      block_tag[u] = (6'(block_tag_high_q[u]) << TAG_FIXED) | 6'(u % (2 ** TAG_FIXED));
    end
  end

  // Advance the granted unit through its block, then to its next block
  always_ff @(posedge clk) begin
    if (clear_q) begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        next_word_q[u] <= 10'(BLOCK_STRIDE_WORDS * u);
        next_bank_q[u] <= 4'b0001;
        block_word_high_q[u] <= WORD_HIGH'((BLOCK_STRIDE_WORDS * u) >> WORD_FIXED);
        word_index_q[u] <= '0;
        block_tag_high_q[u] <= TAG_HIGH'(u >> TAG_FIXED);
      end
    end else begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        if (grant[u]) begin
          word_index_q[u] <= word_index_q[u] + 4'd1;
          next_bank_q[u] <= {next_bank_q[u][BANKS-2:0], next_bank_q[u][BANKS-1]};
          if (word_index_q[u] == LAST_WORD[3:0]) begin
            next_word_q[u] <= block_word[u] + UNIT_STEP;
            block_word_high_q[u] <= block_word_high_q[u] + UNIT_STEP_HIGH;
            if (block_tag_high_q[u] + TAG_STEP_HIGH >= TAG_LIMIT_HIGH) begin
              block_tag_high_q[u] <= block_tag_high_q[u] + TAG_STEP_HIGH - TAG_LIMIT_HIGH;
            end else begin
              block_tag_high_q[u] <= block_tag_high_q[u] + TAG_STEP_HIGH;
            end
          end else begin
            next_word_q[u] <= next_word_q[u] + 10'd1;
          end
        end
      end
    end
  end

  // Hold each unit off from its grant until its request reflects the loaded word
  always_ff @(posedge clk) begin
    if (clear_q) begin
      outstanding_q <= '0;
      settle_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~settle_q) | grant;
      settle_q <= load_q;
    end
  end

  // Read pipeline: bank pins, bank output, bus flops
  always_ff @(posedge clk) begin
    if (clear_q) begin
      issue_valid_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      load_q <= '0;
    end else begin
      issue_valid_q <= read_any;
      fetch_valid_q <= issue_valid_q;
      load_q <= fetch_valid_q ? fetch_unit_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank_q <= read_word[1:0];
    issue_unit_q <= grant;
    issue_first_q <= read_first;
    issue_tag_q <= read_tag;
    fetch_bank_q <= issue_bank_q;
    fetch_unit_q <= issue_unit_q;
    fetch_first_q <= issue_first_q;
    fetch_tag_q <= issue_tag_q;
    first_q <= fetch_first_q;
    tag_q <= fetch_tag_q;
    if (fetch_valid_q) begin
      data_q <= bank_rdata[fetch_bank_q];
    end
  end

  assign scatter_load = load_q;
  assign scatter_first = first_q;
  assign scatter_tag = tag_q;
  assign scatter_data = data_q;

  // Track the oldest word any unit still needs, as distances from the last free word.
  // The result trails the units by five cycles, which only delays a release.
  always_comb begin
    distance_padded = '1;
    pair_padded = '1;
    half_padded = '1;
    for (int u = 0; u < NUM_UNITS; u++) begin
      distance_padded[u] = distance_q[u];
    end
    for (int p = 0; p < PAIRS; p++) begin
      pair_padded[p] = pair_least_q[p];
    end
    for (int h = 0; h < HALVES; h++) begin
      half_padded[h] = half_least_q[h];
    end
  end

  always_ff @(posedge clk) begin
    if (clear_q) begin
      distance_q <= '0;
      distance_base_q <= '0;
      pair_least_q <= '0;
      pair_base_q <= '0;
      half_least_q <= '0;
      half_base_q <= '0;
      least_q <= '0;
      least_base_q <= '0;
      free_word_q <= '0;
    end else begin
      for (int u = 0; u < NUM_UNITS; u++) begin
        distance_q[u] <= next_word_q[u] - free_word_q;
      end
      distance_base_q <= free_word_q;
      for (int p = 0; p < PAIRS; p++) begin
        pair_least_q[p] <= least(distance_padded[2*p], distance_padded[2*p+1]);
      end
      pair_base_q <= distance_base_q;
      for (int h = 0; h < HALVES; h++) begin
        half_least_q[h] <= least(pair_padded[2*h], pair_padded[2*h+1]);
      end
      half_base_q <= pair_base_q;
      least_q <= least(half_padded[0], half_padded[1]);
      least_base_q <= half_base_q;
      free_word_q <= least_base_q + least_q;
    end
  end

  // Offer room only for the words still in flight. The queue needs no check of its own: a word
  // waits only while a unit reads its bank, and a unit reads the same bank at most once in 20
  // cycles, so with at most 8 units the word is written within 10 cycles, before the word that
  // reuses its entry arrives 8 words later.
  assign room = push_word_q - free_word_q <= WINDOW_WORDS - RESERVE_WORDS;

  always_ff @(posedge clk) begin
    if (clear_q) begin
      packed_ready <= 1'b0;
    end else begin
      packed_ready <= room;
    end
  end

  // Busy until every complete block is delivered
  assign busy = pending_q != '0 || row_done || row_step_q || eligible_q != '0 || outstanding_q != '0;

  // Invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0) $onehot0(scatter_load))
    else $error("mlse_scatter: load strobe not one-hot");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0) packed_valid |-> !pending_q[push_word_q[2:0]])
    else $error("mlse_scatter: word handed over with no queue entry free");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0)
                   packed_valid |-> (10'(push_word_q - free_word_q) < WINDOW_WORDS))
    else $error("mlse_scatter: word %0d would overwrite an unread word", push_word_q);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0)
                   read_any |-> (10'(written_word - read_word - 10'd1) < WINDOW_WORDS))
    else $error("mlse_scatter: word %0d read before it was written", read_word);

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0)
                     10'(next_word_q[u] - free_word_q) < 10'd768)
      else $error("mlse_scatter: unit %0d needs a word behind the free pointer", u);

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || clear_q !== 1'b0)
                     next_bank_q[u] == BANKS'(1) << next_word_q[u][1:0])
      else $error("mlse_scatter: unit %0d bank copy differs from its word", u);
  end

endmodule
