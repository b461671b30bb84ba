// Unit sample buffer

module mlse_unit_buffer (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        clear,
  input  logic        word_load,
  input  logic        word_first,
  input  logic [63:0] word_data,
  input  logic        pop,
  input  logic [2:0]  sample_index,
  output logic        word_request,
  output logic        head_valid,
  output logic        head_pair,
  output logic        head_first,
  output logic [7:0]  sample
);

  logic [1:0]       count;
  logic [1:0]       kept;
  logic [1:0]       count_next;
  logic [2:0][63:0] words;
  logic [2:0]       first;

  // Count words, head included
  assign kept = count - 2'(pop);
  assign count_next = kept + 2'(word_load);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      word_request <= 1'b0;
    end else begin
      count <= count_next;
      word_request <= count_next != 2'd3;
    end
  end

  // Move words toward the head, and put a new word behind the kept ones
  always_ff @(posedge data_clk) begin
    if (word_load && kept == 2'd0) begin
      words[0] <= word_data;
      first[0] <= word_first;
    end else if (pop) begin
      words[0] <= words[1];
      first[0] <= first[1];
    end

    if (word_load && kept == 2'd1) begin
      words[1] <= word_data;
      first[1] <= word_first;
    end else if (pop) begin
      words[1] <= words[2];
      first[1] <= first[2];
    end

    if (word_load && kept == 2'd2) begin
      words[2] <= word_data;
      first[2] <= word_first;
    end
  end

  // Read the head
  assign head_valid = count != 2'd0;
  assign head_pair = count[1];
  assign head_first = first[0];
  assign sample = words[0][8*sample_index +: 8];

  // Check that no word arrives without room
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(word_load && kept == 2'd3))
        else $error("mlse_unit_buffer: word loaded into a full buffer");
    end
  end

endmodule
