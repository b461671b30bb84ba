// Scan shift testbench

module mlse_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 5ns;

  // Pattern bits checked at every scan output beyond the longest chain
  localparam int EXTRA_BITS = 200;

  localparam int ERROR_REPORTS = 20;

  // Shift mode: scan_en high, resets inactive, functional inputs unknown
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        west_in_valid = 1'bx;
  logic [47:0] west_in_data = 'x;
  logic        west_in_ready;
  logic        west_dec_valid;
  logic [11:0] west_dec_data;
  logic        east_dec_valid;
  logic [11:0] east_dec_data;
  logic        ahb_hsel = 1'bx;
  logic [7:0]  ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 'x;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready = 1'bx;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  mlse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .west_in_valid  (west_in_valid),
    .west_in_data   (west_in_data),
    .west_in_ready  (west_in_ready),
    .west_dec_valid (west_dec_valid),
    .west_dec_data  (west_dec_data),
    .east_dec_valid (east_dec_valid),
    .east_dec_data  (east_dec_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift both clocks together
  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) hclk = !hclk;

  int chain_count;
  int out_index [CHAINS];
  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;
  int longest = 0;
  int cycles;

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_REPORTS) begin
      $display("[%0t] scan: %s", $realtime, message);
    end
  endtask

  // Read the chains traced from the layout
  task automatic read_chains();
    bit [CHAINS-1:0] out_used = '0;
    if (!$value$plusargs("scan_chains=%d", chain_count)) begin
      report_error("no +scan_chains given");
      return;
    end
    if (chain_count != CHAINS) begin
      report_error($sformatf("%0d chains given for %0d scan ports", chain_count, CHAINS));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if (!$value$plusargs($sformatf("scan_out%0d=%%d", chain), out_index[chain])
          || !$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert[chain])) begin
        report_error($sformatf("chain %0d is not fully given", chain));
        length[chain] = 0;
        continue;
      end
      if (out_index[chain] < 0 || out_index[chain] >= CHAINS || out_used[out_index[chain]]
          || length[chain] < 1 || !(invert[chain] inside {0, 1})) begin
        report_error($sformatf("chain %0d: bad scan_out %0d, length %0d or invert %0d", chain,
                               out_index[chain], length[chain], invert[chain]));
        length[chain] = 0;
        continue;
      end
      out_used[out_index[chain]] = 1'b1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("scan: chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %s", chain, chain, out_index[chain],
               length[chain], invert[chain] ? "inverted" : "not inverted");
    end
  endtask

  initial begin
    read_chains();
    cycles = longest + EXTRA_BITS;

    // Draw every chain's pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift one bit a cycle into every chain and compare each output, once its chain is full
    // Inputs change and outputs are read at the falling edge, away from the shifting edge.
    if (errors == 0) begin
      $display("scan: shifting %0d cycles", cycles);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
      end
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (cycle >= length[chain]) begin
            logic expected;
            logic actual;
            expected = pattern[chain][cycle - length[chain]] ^ 1'(invert[chain]);
            actual = scan_out[out_index[chain]];
            checked[chain]++;
            if (actual !== expected) begin
              mismatches[chain]++;
              report_error($sformatf("chain %0d, cycle %0d: scan_out[%0d] is %b, expected %b", chain, cycle,
                                     out_index[chain], actual, expected));
            end
          end
          if (cycle < cycles) begin
            scan_in[chain] = pattern[chain][cycle];
          end
        end
        if (cycle % 500 == 0) begin
          $display("[%0t] scan: %0d of %0d cycles", $realtime, cycle, cycles);
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("scan: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
        if (checked[chain] < EXTRA_BITS) begin
          report_error($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
        end
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d scan errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
