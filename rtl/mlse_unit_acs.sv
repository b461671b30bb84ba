// Add-compare-select

module mlse_unit_acs (
  input  logic                      clk,
  input  logic                      first,
  input  logic [3:0][3:0][3:0][5:0] candidate,
  output logic [3:0][1:0]           decision,
  output logic [3:0][1:0]           history,
  output logic [1:0]                least_state
);

  // Pairs (i, j) with i > j, in the order 10, 20, 21, 30, 31, 32
  localparam int PAIRS = 6;
  localparam int PAIR_HIGH [PAIRS] = '{1, 2, 2, 3, 3, 3};
  localparam int PAIR_LOW [PAIRS] = '{0, 0, 1, 0, 1, 2};

  logic [3:0][9:0]        metric;
  logic [3:0][9:0]        start_metric;
  logic [PAIRS-1:0][9:0]  metric_gap;
  logic [3:0][3:0][5:0]   branch;
  logic [3:0][3:0][9:0]   path;
  logic [3:0][PAIRS-1:0]  below;
  logic [3:0][1:0]        best;
  logic [PAIRS-1:0]       final_below;

  // Wraparound order: a + low < b + high when the 10-bit difference is negative
  function automatic logic less(logic [9:0] gap, logic [5:0] low, logic [5:0] high);
    return $signed(10'(gap + 10'(low) - 10'(high))) < 0;
  endfunction

  // Lowest of four from the pairwise compares, ties to the lower index, as the sequential rule
  // (best = 0, then p = 1, 2, 3 replaces it when strictly below) decides it
  function automatic logic [1:0] lowest(logic [PAIRS-1:0] pair_below);
    logic [1:0] best_1;
    logic [1:0] best_2;
    logic       take_3;
    best_1 = pair_below[0] ? 2'd1 : 2'd0;
    best_2 = (pair_below[0] ? pair_below[2] : pair_below[1]) ? 2'd2 : best_1;
    take_3 = best_2[1] ? pair_below[5] : (best_2[0] ? pair_below[4] : pair_below[3]);
    return take_3 ? 2'd3 : best_2;
  endfunction

  // Pick one of four by a symbol
  function automatic logic [5:0] pick(logic [3:0][5:0] options, logic [1:0] symbol);
    return symbol[1] ? (symbol[0] ? options[3] : options[2]) : (symbol[0] ? options[1] : options[0]);
  endfunction

  // Start every block from zero metrics
  assign start_metric = first ? '0 : metric;

  // Metric differences, shared by the four states and the start state
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      metric_gap[k] = metric[PAIR_HIGH[k]] - metric[PAIR_LOW[k]];
    end
  end

  // Branch metric by the predecessor's decision, 0 at a block's first step, and the sums
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        branch[s][p] = pick(candidate[s][p], first ? 2'd0 : decision[p]);
        path[s][p] = start_metric[p] + 10'(branch[s][p]);
      end
    end
  end

  // Compare without waiting for the sums. A block's first step compares branch metrics alone,
  // and that choice is made after the compare to keep the block-start flag off the loop.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < PAIRS; k++) begin
        below[s][k] = first ? less(10'd0, branch[s][PAIR_HIGH[k]], branch[s][PAIR_LOW[k]])
                            : less(metric_gap[k], branch[s][PAIR_HIGH[k]], branch[s][PAIR_LOW[k]]);
      end
      best[s] = lowest(below[s]);
    end
  end

  // Keep the metric, the decision and one older symbol of each survivor, 0 before the block
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      metric[s] <= path[s][best[s]];
      decision[s] <= best[s];
      history[s] <= first ? 2'd0 : decision[best[s]];
    end
  end

  // Start state of traceback
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      final_below[k] = less(metric_gap[k], 6'd0, 6'd0);
    end
    least_state = lowest(final_below);
  end

endmodule
