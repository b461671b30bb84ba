// Unit table copy

module mlse_unit_tables (
  input  logic             clk,
  input  logic             table_strobe,
  input  logic [5:0]       table_index,
  input  logic [7:0]       table_value,
  output logic [15:0][7:0] table_e,
  output logic [15:0][7:0] table_f1,
  output logic [15:0][7:0] table_f2
);

  // Take one entry per strobe
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (table_strobe && table_index == 6'(i)) begin
        table_e[i] <= table_value;
      end
      if (table_strobe && table_index == 6'(16 + i)) begin
        table_f1[i] <= table_value;
      end
      if (table_strobe && table_index == 6'(32 + i)) begin
        table_f2[i] <= table_value;
      end
    end
  end

endmodule
