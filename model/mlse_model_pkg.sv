// Trellis reference model

package mlse_model_pkg;

  typedef byte table_t [16];
  typedef byte block_t [128];
  typedef logic [1:0] decided_t [96];

  localparam int TRELLIS_STATES = 4;
  localparam int TRELLIS_STEPS = 128;
  localparam int FIRST_DECIDED = 16;
  localparam int DECIDED_SYMBOLS = 96;
  localparam int BLOCK_ADVANCE = 96;
  localparam int METRIC_LIMIT = 63;

  // Survivor symbols of one state, entry j+1 holds step j (j = -1 .. 127)
  typedef logic [TRELLIS_STEPS:0][1:0] survivor_t;

  // Everything one block run produced, indexed [step][state][predecessor]
  typedef struct {
    int expected [TRELLIS_STEPS][TRELLIS_STATES][TRELLIS_STATES];
    logic [5:0] branch [TRELLIS_STEPS][TRELLIS_STATES][TRELLIS_STATES];
    logic [9:0] metric [TRELLIS_STEPS][TRELLIS_STATES];
    logic [1:0] decision [TRELLIS_STEPS][TRELLIS_STATES];
    logic [1:0] start;
    logic [1:0] path [-1:TRELLIS_STEPS - 1];
  } trace_t;

  // Return the expected sample of branch (s, p) given the survivor of p
  function automatic int branch_expected(table_t e, table_t f1, table_t f2, int s, int p,
                                         int d2, int d3, int d4, int d5);
    return int'(e[4 * s + p]) + int'(f1[4 * d2 + d3]) + int'(f2[4 * d4 + d5]);
  endfunction

  // Return the branch metric, |x - expected| limited to 63
  function automatic int branch_metric(int x, int expected);
    int distance;
    distance = x - expected;
    if (distance < 0) begin
      distance = -distance;
    end
    if (distance > METRIC_LIMIT) begin
      distance = METRIC_LIMIT;
    end
    return distance;
  endfunction

  // Return 1 when a < b under the 10-bit wraparound order, bit 9 of a - b
  function automatic bit metric_less(logic [9:0] a, logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference >= 10'd512;
  endfunction

  // Return the symbol at a step of a survivor, 0 before step -1
  function automatic int survivor_symbol(survivor_t survivor, int step);
    if (step < -1) begin
      return 0;
    end
    return int'(survivor[step + 1]);
  endfunction

  // Run one block and keep every intermediate value
  function automatic trace_t decode_trace(block_t x, table_t e, table_t f1, table_t f2);
    trace_t trace;
    survivor_t survivor [TRELLIS_STATES];
    survivor_t next_survivor [TRELLIS_STATES];
    logic [9:0] metric [TRELLIS_STATES];
    logic [9:0] candidate [TRELLIS_STATES][TRELLIS_STATES];
    int d2;
    int d3;
    int d4;
    int d5;
    logic [1:0] best;
    logic [1:0] state;

    // Start every survivor at its own symbol with zero metric
    for (int p = 0; p < TRELLIS_STATES; p++) begin
      survivor[p] = '0;
      survivor[p][0] = 2'(p);
      metric[p] = 10'd0;
    end

    for (int n = 0; n < TRELLIS_STEPS; n++) begin

      // Extend every survivor along all four symbols
      for (int p = 0; p < TRELLIS_STATES; p++) begin
        d2 = survivor_symbol(survivor[p], n - 2);
        d3 = survivor_symbol(survivor[p], n - 3);
        d4 = survivor_symbol(survivor[p], n - 4);
        d5 = survivor_symbol(survivor[p], n - 5);
        for (int s = 0; s < TRELLIS_STATES; s++) begin
          trace.expected[n][s][p] = branch_expected(e, f1, f2, s, p, d2, d3, d4, d5);
          trace.branch[n][s][p] = 6'(branch_metric(int'(x[n]), trace.expected[n][s][p]));
          candidate[s][p] = metric[p] + 10'(trace.branch[n][s][p]);
        end
      end

      // Keep the least candidate, ties to the lowest predecessor
      for (int s = 0; s < TRELLIS_STATES; s++) begin
        best = 2'd0;
        for (int p = 1; p < TRELLIS_STATES; p++) begin
          if (metric_less(candidate[s][p], candidate[s][best])) begin
            best = 2'(p);
          end
        end
        trace.decision[n][s] = best;
        trace.metric[n][s] = candidate[s][best];
        next_survivor[s] = survivor[best];
        next_survivor[s][n + 1] = 2'(s);
      end

      survivor = next_survivor;
      metric = trace.metric[n];
    end

    // Start from the least final metric, ties to the lowest state
    best = 2'd0;
    for (int s = 1; s < TRELLIS_STATES; s++) begin
      if (metric_less(metric[s], metric[best])) begin
        best = 2'(s);
      end
    end
    trace.start = best;

    // Trace back through the decisions
    state = trace.start;
    for (int n = TRELLIS_STEPS - 1; n >= 0; n--) begin
      trace.path[n] = state;
      state = trace.decision[n][state];
    end
    trace.path[-1] = state;

    return trace;
  endfunction

  // Return the symbols of steps 16 to 111
  function automatic decided_t decode_block(block_t x, table_t e, table_t f1, table_t f2);
    trace_t trace;
    decided_t decided;
    trace = decode_trace(x, e, f1, f2);
    for (int i = 0; i < DECIDED_SYMBOLS; i++) begin
      decided[i] = trace.path[FIRST_DECIDED + i];
    end
    return decided;
  endfunction

  // Count the blocks whose 128 samples all lie within the first num_samples
  function automatic int complete_blocks(int num_samples);
    if (num_samples < TRELLIS_STEPS) begin
      return 0;
    end
    return (num_samples - TRELLIS_STEPS) / BLOCK_ADVANCE + 1;
  endfunction

endpackage
