// Reference traceback for the unit testbenches

package mlse_traceback_ref_pkg;

  typedef logic [63:0] survivor_t [16];

  // Trace one block from its start state, one step at a time
  // Returns the decided symbols of steps 16..111 as OB words 0..2.
  function automatic logic [2:0][63:0] reference_trace(survivor_t words, logic [1:0] start);
    logic [2:0][63:0] result;
    logic [1:0] state;
    int w;
    int i;
    int j;
    state = start;
    result = '0;
    for (int n = 127; n >= 16; n--) begin
      if (n <= 111) begin
        j = (n - 16) / 32;
        result[j][2*(n-16-32*j) +: 2] = state;
      end
      w = n / 8;
      i = n % 8;
      state = words[w][2*(4*i + int'(state)) +: 2];
    end
    return result;
  endfunction

endpackage
