// Candidate branch metrics

module mlse_unit_branch (
  input  logic                      clk,
  input  logic [7:0]                sample,
  input  logic [6:0]                step,
  input  logic                      early,
  input  logic [15:0][7:0]          table_e,
  input  logic [15:0][7:0]          table_f1,
  input  logic [15:0][7:0]          table_f2,
  input  logic [3:0][1:0]           decision,
  input  logic [3:0][1:0]           history,
  output logic [3:0][3:0][3:0][5:0] candidate
);

  logic [15:0][8:0] difference;
  logic [15:0][8:0] partial;
  logic             force_older;
  logic [3:0][7:0]  older_term;
  logic [3:0][8:0]  feedback;

  // Saturated distance between a difference and a feedback term
  function automatic logic [5:0] distance(logic [8:0] minuend, logic [8:0] subtrahend);
    logic [9:0] delta;
    logic [9:0] magnitude;
    delta = 10'($signed(minuend)) - 10'($signed(subtrahend));
    magnitude = delta[9] ? -delta : delta;
    return (magnitude[9:6] != 4'd0) ? 6'd63 : magnitude[5:0];
  endfunction

  // Pick one of four by a symbol
  function automatic logic [8:0] pick(logic [3:0][8:0] options, logic [1:0] symbol);
    return symbol[1] ? (symbol[0] ? options[3] : options[2]) : (symbol[0] ? options[1] : options[0]);
  endfunction

  // S0: sample minus expected level, D[4s+p]
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      difference[i] <= 9'($signed(sample)) - 9'($signed(table_e[i]));
    end
  end

  // SH: F2 term of each state b from its history after step m-3, entry 0 while that history
  // reaches back before the block (steps 0 to 2)
  assign force_older = step <= 7'd2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      older_term[b] = table_f2[force_older ? 4'd0 : {decision[b], history[b]}];
    end
  end

  // SH: H[4c+b] = F1[4c+b] + G[b]
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        partial[4*c+b] <= 9'($signed(table_f1[4*c+b])) + 9'($signed(older_term[b]));
      end
    end
  end

  // S1: feedback term FB[c] by the newest decision of c, taken as 0 at steps 0 and 1
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      feedback[c] = pick(partial[4*c +: 4], early ? 2'd0 : decision[c]);
    end
  end

  // S1: candidate metric of every branch and every c
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          candidate[s][p][c] <= distance(difference[4*s+p], feedback[c]);
        end
      end
    end
  end

endmodule
