// Decoder unit

module mlse_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stream_clear,

  input  logic        table_strobe,
  input  logic [5:0]  table_index,
  input  logic [7:0]  table_value,

  output logic        word_request,
  input  logic        word_load,
  input  logic        word_first,
  input  logic [5:0]  word_tag,
  input  logic [63:0] word_data,

  output logic        sv_valid,
  output logic [4:0]  sv_addr,
  output logic [63:0] sv_data,
  input  logic        sv_accept,

  output logic        job_valid,
  output logic        job_slot,
  output logic [1:0]  job_state,
  output logic [5:0]  job_tag,

  output logic        busy
);

  logic clear;
  logic data_clk;
  logic table_clk;

  logic [15:0][7:0] table_e;
  logic [15:0][7:0] table_f1;
  logic [15:0][7:0] table_f2;

  logic       head_valid;
  logic       head_pair;
  logic       head_first;
  logic [7:0] sample;
  logic [6:0] step;
  logic       step_go;
  logic       pop;

  logic       s1_valid;
  logic       s1_first;
  logic       s1_early;
  logic       s2_valid;
  logic       s2_first;
  logic       out_valid;
  logic [6:0] out_step;

  logic [3:0][3:0][3:0][5:0] candidate;
  logic [3:0][1:0]           decision;
  logic [3:0][1:0]           history;
  logic [1:0]                least_state;

  logic [5:0]  next_tag;
  logic [5:0]  block_tag;
  logic        slot;
  logic [55:0] survivor;
  logic        word_done;
  logic        word_taken;

  assign clear = rst || stream_clear;

  // Gate the datapath while the unit is idle and the tables between copies; reset opens both
  mlse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (rst || word_load || busy),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  mlse_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (rst || table_strobe),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Tables
  mlse_unit_tables u_tables (
    .clk          (table_clk),
    .table_strobe (table_strobe),
    .table_index  (table_index),
    .table_value  (table_value),
    .table_e      (table_e),
    .table_f1     (table_f1),
    .table_f2     (table_f2)
  );

  // Sample buffer
  mlse_unit_buffer u_buffer (
    .clk          (clk),
    .data_clk     (data_clk),
    .clear        (clear),
    .word_load    (word_load),
    .word_first   (word_first),
    .word_data    (word_data),
    .pop          (pop),
    .sample_index (step[2:0]),
    .word_request (word_request),
    .head_valid   (head_valid),
    .head_pair    (head_pair),
    .head_first   (head_first),
    .sample       (sample)
  );

  // Start a block only with its first two words in the buffer. With one grant outstanding, the
  // third word then has 16 cycles to arrive instead of 8.
  assign step_go = head_valid && (step != 7'd0 || (head_first && head_pair));
  assign pop = step_go && step[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= '0;
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_early <= 1'b0;
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      out_valid <= 1'b0;
      out_step <= '0;
    end else begin
      if (step_go) begin
        step <= step + 7'd1;
      end
      s1_valid <= step_go;
      s1_first <= step_go && step == 7'd0;
      s1_early <= step_go && step <= 7'd1;
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      out_valid <= s2_valid;
      if (s2_valid) begin
        out_step <= s2_first ? 7'd0 : out_step + 7'd1;
      end
    end
  end

  // S0, SH and S1
  mlse_unit_branch u_branch (
    .clk       (data_clk),
    .sample    (sample),
    .step      (step),
    .early     (s1_early),
    .table_e   (table_e),
    .table_f1  (table_f1),
    .table_f2  (table_f2),
    .decision  (decision),
    .history   (history),
    .candidate (candidate)
  );

  // S2
  mlse_unit_acs u_acs (
    .clk         (data_clk),
    .first       (s2_first),
    .candidate   (candidate),
    .decision    (decision),
    .history     (history),
    .least_state (least_state)
  );

  // Carry the block tag from its first word to the job
  always_ff @(posedge data_clk) begin
    if (word_load && word_first) begin
      next_tag <= word_tag;
    end
    if (step_go && step == 7'd0) begin
      block_tag <= next_tag;
    end
    if (step_go && step == 7'd127) begin
      job_tag <= block_tag;
    end
  end

  // Collect 8 steps of decisions per survivor word
  assign word_done = out_valid && out_step[2:0] == 3'd7 && out_step[6:4] != 3'd0;
  assign word_taken = sv_valid && sv_accept;

  always_ff @(posedge data_clk) begin
    survivor <= {decision, survivor[55:8]};
    if (word_done) begin
      sv_data <= {decision, survivor};
      sv_addr <= {slot, out_step[6:3]};
    end
    if (out_valid && out_step == 7'd127) begin
      job_state <= least_state;
    end
  end

  // Hold each word until the bank takes it, then issue the job after word 15
  always_ff @(posedge clk) begin
    if (clear) begin
      sv_valid <= 1'b0;
      slot <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if (word_done) begin
        sv_valid <= 1'b1;
      end else if (sv_accept) begin
        sv_valid <= 1'b0;
      end
      if (word_done && out_step[6:3] == 4'd15) begin
        slot <= !slot;
      end
      job_valid <= word_taken && sv_addr[3:0] == 4'd15;
    end
  end

  // The address of word 15 still holds the block's slot in the job cycle
  assign job_slot = sv_addr[4];

  assign busy = step != 7'd0 || head_valid || s1_valid || s2_valid || out_valid || sv_valid || job_valid;

  // Check the survivor bank and the sample supply
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(word_done && sv_valid && !sv_accept))
        else $error("mlse_unit: survivor word completed before the held word was accepted");
      assert (!(step != 7'd0 && !head_valid))
        else $error("mlse_unit: block ran short of samples at step %0d", step);
    end
  end

endmodule
