// Model case runner

module mlse_model_run;

  import mlse_model_pkg::*;

  typedef string tokens_t [$];

  localparam int REPORT_LIMIT = 8;

  string case_name;
  int line_number;
  int errors;
  int blocks;
  int checks_passed;

  table_t e;
  table_t f1;
  table_t f2;
  bit have_e;
  bit have_f1;
  bit have_f2;

  bit in_block;
  string label;
  int samples [$];
  int symbols [$];
  string check_lines [$];
  int check_numbers [$];

  // Split a line into words at blanks and control characters, dropping the comment
  function automatic tokens_t split(string line);
    tokens_t tokens;
    int first;
    logic [7:0] character;
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = i < line.len() ? line.getc(i) : "#";
      if (character == "#" || character <= " ") begin
        if (first >= 0) begin
          tokens.push_back(line.substr(first, i - 1));
        end
        first = -1;
        if (character == "#") begin
          break;
        end
      end else if (first < 0) begin
        first = i;
      end
    end
    return tokens;
  endfunction

  // Parse a signed decimal integer, 0 when the word is not one
  function automatic bit parse_int(string word, output int value);
    int first;
    byte character;
    value = 0;
    first = 0;
    if (word.len() > 0 && word.getc(0) == "-") begin
      first = 1;
    end
    if (word.len() <= first || word.len() > first + 6) begin
      return 0;
    end
    for (int i = first; i < word.len(); i++) begin
      character = word.getc(i);
      if (character < "0" || character > "9") begin
        return 0;
      end
      value = 10 * value + int'(character) - int'("0");
    end
    if (first == 1) begin
      value = -value;
    end
    return 1;
  endfunction

  // Parse an index below limit, or "*" for all of them
  function automatic bit parse_range(string word, int limit, output int first, output int last);
    int value;
    first = 0;
    last = limit - 1;
    if (word == "*") begin
      return 1;
    end
    if (!parse_int(word, value) || value < 0 || value >= limit) begin
      return 0;
    end
    first = value;
    last = value;
    return 1;
  endfunction

  function automatic void fail_at(int number, string message);
    $display("%s:%0d: %s", case_name, number, message);
    errors++;
  endfunction

  function automatic void fail_line(string message);
    fail_at(line_number, message);
  endfunction

  // Read 16 table entries
  function automatic bit parse_table(tokens_t tokens, output table_t entries);
    int value;
    for (int i = 0; i < 16; i++) begin
      entries[i] = 8'sd0;
    end
    if (tokens.size() != 17) begin
      fail_line($sformatf("%s needs 16 entries, found %0d", tokens[0], tokens.size() - 1));
      return 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (!parse_int(tokens[i + 1], value) || value < -128 || value > 127) begin
        fail_line($sformatf("bad table entry '%s'", tokens[i + 1]));
        return 0;
      end
      entries[i] = byte'(value);
    end
    return 1;
  endfunction

  // Evaluate one stored check against the block trace
  function automatic int run_check(string line, trace_t trace);
    tokens_t tokens;
    int step_first;
    int step_last;
    int state_first;
    int state_last;
    int predecessor;
    int value;
    int failures;
    tokens = split(line);
    failures = 0;

    case (tokens[0])
      "branch": begin
        if (tokens.size() != 5 || !parse_range(tokens[1], TRELLIS_STEPS, step_first, step_last)
            || !parse_range(tokens[2], TRELLIS_STATES, state_first, state_last)
            || !parse_int(tokens[3], predecessor) || predecessor < 0 || predecessor >= TRELLIS_STATES
            || !parse_int(tokens[4], value)) begin
          return -1;
        end
        for (int n = step_first; n <= step_last; n++) begin
          for (int s = state_first; s <= state_last; s++) begin
            if (trace.expected[n][s][predecessor] != value) begin
              $display("  step %0d branch s=%0d p=%0d: model expects %0d, case %0d",
                       n, s, predecessor, trace.expected[n][s][predecessor], value);
              failures++;
            end
          end
        end
      end

      "metric": begin
        if (tokens.size() != 4 || !parse_range(tokens[1], TRELLIS_STEPS, step_first, step_last)
            || !parse_range(tokens[2], TRELLIS_STATES, state_first, state_last)
            || !parse_int(tokens[3], value) || value < 0 || value > 1023) begin
          return -1;
        end
        for (int n = step_first; n <= step_last; n++) begin
          for (int s = state_first; s <= state_last; s++) begin
            if (int'(trace.metric[n][s]) != value) begin
              $display("  step %0d metric of state %0d: model %0d, case %0d",
                       n, s, trace.metric[n][s], value);
              failures++;
            end
          end
        end
      end

      "decision": begin
        if (tokens.size() != 4 || !parse_range(tokens[1], TRELLIS_STEPS, step_first, step_last)
            || !parse_range(tokens[2], TRELLIS_STATES, state_first, state_last)
            || !parse_int(tokens[3], value) || value < 0 || value >= TRELLIS_STATES) begin
          return -1;
        end
        for (int n = step_first; n <= step_last; n++) begin
          for (int s = state_first; s <= state_last; s++) begin
            if (int'(trace.decision[n][s]) != value) begin
              $display("  step %0d decision of state %0d: model %0d, case %0d",
                       n, s, trace.decision[n][s], value);
              failures++;
            end
          end
        end
      end

      "start": begin
        if (tokens.size() != 2 || !parse_int(tokens[1], value) || value < 0 || value >= TRELLIS_STATES) begin
          return -1;
        end
        if (int'(trace.start) != value) begin
          $display("  start state: model %0d, case %0d", trace.start, value);
          failures++;
        end
      end

      default: begin
        return -1;
      end
    endcase

    return failures;
  endfunction

  // Decode the collected block and compare it with the case
  task automatic finish_block();
    block_t x;
    trace_t trace;
    decided_t decided;
    int mismatches;
    int failures;
    int result;

    if (!have_e || !have_f1 || !have_f2) begin
      fail_line("block before all three tables");
      return;
    end
    if (samples.size() != TRELLIS_STEPS || symbols.size() != DECIDED_SYMBOLS) begin
      fail_line($sformatf("block %s has %0d samples and %0d symbols, needs %0d and %0d",
                          label, samples.size(), symbols.size(), TRELLIS_STEPS, DECIDED_SYMBOLS));
      return;
    end

    for (int i = 0; i < TRELLIS_STEPS; i++) begin
      x[i] = byte'(samples[i]);
    end
    decided = decode_block(x, e, f1, f2);
    trace = decode_trace(x, e, f1, f2);

    // Compare the decided symbols
    mismatches = 0;
    for (int i = 0; i < DECIDED_SYMBOLS; i++) begin
      if (int'(decided[i]) != symbols[i]) begin
        if (mismatches < REPORT_LIMIT) begin
          $display("  step %0d: model decides %0d, case expects %0d", FIRST_DECIDED + i, decided[i], symbols[i]);
        end
        mismatches++;
      end
    end

    // Run the step checks
    failures = 0;
    for (int i = 0; i < check_lines.size(); i++) begin
      result = run_check(check_lines[i], trace);
      if (result < 0) begin
        fail_at(check_numbers[i], $sformatf("cannot read check '%s'", check_lines[i]));
      end else begin
        failures += result;
      end
    end

    if (mismatches + failures > 0) begin
      $display("block %s: FAIL, %0d of 96 symbols differ, %0d check values differ", label, mismatches, failures);
      errors++;
    end else begin
      $display("block %s: 96 symbols and %0d checks agree", label, check_lines.size());
      checks_passed += check_lines.size();
    end
    blocks++;
  endtask

  // Act on one line of the case file
  task automatic read_line(tokens_t tokens);
    int value;
    int expected_blocks;
    byte character;
    string line;

    // Keep block contents inside a block
    if (!in_block && (tokens[0] == "x" || tokens[0] == "expect" || tokens[0] == "branch"
                      || tokens[0] == "metric" || tokens[0] == "decision" || tokens[0] == "start")) begin
      fail_line($sformatf("%s outside a block", tokens[0]));
      return;
    end

    case (tokens[0])
      "e": have_e = parse_table(tokens, e);
      "f1": have_f1 = parse_table(tokens, f1);
      "f2": have_f2 = parse_table(tokens, f2);

      "blocks": begin
        if (tokens.size() != 3 || !parse_int(tokens[1], value) || !parse_int(tokens[2], expected_blocks)) begin
          fail_line("blocks needs a sample count and a block count");
        end else if (complete_blocks(value) != expected_blocks) begin
          fail_line($sformatf("complete_blocks(%0d) = %0d, case %0d", value, complete_blocks(value), expected_blocks));
        end else begin
          $display("complete_blocks(%0d) = %0d agrees", value, expected_blocks);
          checks_passed++;
        end
      end

      "block": begin
        if (in_block) begin
          fail_line($sformatf("block %s has no end", label));
        end
        in_block = 1;
        label = tokens.size() > 1 ? tokens[1] : $sformatf("%0d", blocks);
        samples.delete();
        symbols.delete();
        check_lines.delete();
        check_numbers.delete();
      end

      "x": begin
        for (int i = 1; i < tokens.size(); i++) begin
          if (!parse_int(tokens[i], value) || value < -128 || value > 127) begin
            fail_line($sformatf("bad sample '%s'", tokens[i]));
          end
          samples.push_back(value);
        end
      end

      "expect": begin
        for (int i = 1; i < tokens.size(); i++) begin
          for (int j = 0; j < tokens[i].len(); j++) begin
            character = tokens[i].getc(j);
            if (character < "0" || character > "3") begin
              fail_line($sformatf("bad symbol '%s'", tokens[i]));
              break;
            end
            symbols.push_back(int'(character) - int'("0"));
          end
        end
      end

      "branch", "metric", "decision", "start": begin
        line = tokens[0];
        for (int i = 1; i < tokens.size(); i++) begin
          line = {line, " ", tokens[i]};
        end
        check_lines.push_back(line);
        check_numbers.push_back(line_number);
      end

      "end": begin
        if (!in_block) begin
          fail_line("end without block");
        end else begin
          finish_block();
        end
        in_block = 0;
      end

      default: begin
        fail_line($sformatf("unknown keyword '%s'", tokens[0]));
      end
    endcase
  endtask

  initial begin
    int file;
    string line;
    tokens_t tokens;

    // Read the case line by line
    file = 0;
    if ($value$plusargs("case=%s", case_name)) begin
      file = $fopen(case_name, "r");
    end
    if (file == 0) begin
      $display("cannot open case '%s', give +case=FILE", case_name);
      errors++;
    end else begin
      $display("model case %s", case_name);
      while ($fgets(line, file) != 0) begin
        line_number++;
        tokens = split(line);
        if (tokens.size() > 0) begin
          read_line(tokens);
        end
      end
      $fclose(file);
    end

    if (in_block) begin
      fail_line($sformatf("block %s has no end", label));
    end
    if (file != 0 && blocks == 0) begin
      fail_line("no block in the case");
    end

    $display("%0d blocks, %0d checks, %0d errors", blocks, checks_passed, errors);
    if (errors == 0) begin
      $display("MODEL PASS");
      $finish;
    end else begin
      $display("MODEL FAIL");
      $fatal(1, "%0d errors in %s", errors, case_name);
    end
  end

endmodule
