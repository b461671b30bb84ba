// Reset synchronizer

module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst
);

  logic released;

  // Synchronize both edges, so that no flop or port leaves or enters reset off a clock edge
  mlse_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  // Hold the domain out of reset while scan shifts
  assign rst = !released && !scan_en;

endmodule
