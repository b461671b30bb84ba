// Reset from unknown state

module mlse_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock periods split into exact halves at 1 ps
  localparam realtime CLK_HIGH = 0.555ns;
  localparam realtime CLK_LOW = 0.556ns;
  localparam realtime HCLK_HALF = 2.0ns;

  // Minimum reset lengths, in edges of each clock
  localparam int CORE_RESET_EDGES = 4;
  localparam int AHB_RESET_EDGES = 4;

  // Checked cycles after each internal reset ends
  localparam int CORE_CHECK_CYCLES = 1200;
  localparam int AHB_CHECK_CYCLES = 300;

  // AHB cycles of idle bus before the CTRL read
  localparam int IDLE_BEFORE_READ = 100;

  localparam int ERROR_REPORTS = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        west_in_valid = 1'b0;
  logic [47:0] west_in_data = 'x;
  logic        west_in_ready;
  logic        west_dec_valid;
  logic [11:0] west_dec_data;
  logic        east_dec_valid;
  logic [11:0] east_dec_data;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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

  int errors = 0;
  bit core_released = 1'b0;
  bit ahb_released = 1'b0;
  bit core_done = 1'b0;
  bit ahb_done = 1'b0;
  bit read_done = 1'b0;
  int core_checked = 0;
  int ahb_checked = 0;

  task automatic report_error(string message);
    errors++;
    if (errors <= ERROR_REPORTS) begin
      $display("[%0t] reset_x: %s", $realtime, message);
    end
  endtask

  // Run the clocks
  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(HCLK_HALF);
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
    end
  end

  // Hold each reset pin low for its minimum length from time zero
  initial begin
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0t] reset_x: rst_n released after %0d clk edges", $realtime, CORE_RESET_EDGES);
  end

  initial begin
    repeat (AHB_RESET_EDGES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("[%0t] reset_x: hresetn released after %0d hclk edges", $realtime, AHB_RESET_EDGES);
  end

  // Model the reset synchronizers from the pins
  // An internal reset follows its pin by two edges of its clock, both ways, so the bench needs no internal signal
  // and runs on a netlist as well.
  logic [1:0] core_sync = 2'bxx;
  logic [1:0] ahb_sync = 2'bxx;
  logic core_reset;
  logic ahb_reset;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
  end

  always @(posedge hclk) begin
    ahb_sync <= {ahb_sync[0], hresetn};
  end

  assign core_reset = core_sync[1] === 1'b0;
  assign ahb_reset = ahb_sync[1] === 1'b0;

  // Find where each internal reset ends
  // The design's assertions state invariants that hold only from reset on, so they are off until the core reset
  // ends; all of them are in the core domain.
  initial begin
    $assertoff(0, dut);
    wait (core_reset);
    wait (!core_reset);
    core_released = 1'b1;
    $asserton(0, dut);
    $display("[%0t] reset_x: core internal reset ended, design assertions on", $realtime);
  end

  initial begin
    wait (ahb_reset);
    wait (!ahb_reset);
    ahb_released = 1'b1;
    $display("[%0t] reset_x: AHB internal reset ended", $realtime);
  end

  // Check the core ports in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_reset) begin
      if (west_in_ready !== 1'b0 || west_dec_valid !== 1'b0 || east_dec_valid !== 1'b0) begin
        report_error($sformatf("ready or valid not low in core reset (ready %b, west %b, east %b)",
                               west_in_ready, west_dec_valid, east_dec_valid));
      end
    end
    if (core_released && !core_done) begin
      if ($isunknown(west_in_ready)) begin
        report_error($sformatf("west_in_ready is %b", west_in_ready));
      end
      if ($isunknown(west_dec_valid)) begin
        report_error($sformatf("west_dec_valid is %b", west_dec_valid));
      end
      if ($isunknown(east_dec_valid)) begin
        report_error($sformatf("east_dec_valid is %b", east_dec_valid));
      end
      if (west_dec_valid === 1'b1 && $isunknown(west_dec_data)) begin
        report_error($sformatf("west_dec_data is %b while valid", west_dec_data));
      end
      if (east_dec_valid === 1'b1 && $isunknown(east_dec_data)) begin
        report_error($sformatf("east_dec_data is %b while valid", east_dec_data));
      end
      core_checked++;
      if (core_checked % 300 == 0) begin
        $display("[%0t] reset_x: %0d clk cycles checked", $realtime, core_checked);
      end
      if (core_checked == CORE_CHECK_CYCLES) begin
        core_done = 1'b1;
      end
    end
  end

  // Count the hclk edges at which hresetn has been low
  int ahb_reset_edges = 0;

  always @(posedge hclk) begin
    ahb_reset_edges <= hresetn === 1'b0 ? ahb_reset_edges + 1 : 0;
  end

  // Check the AHB ports in the middle of every hclk cycle
  // HREADYOUT is high from the third edge at which hresetn is low: two to assert the internal reset, one to act.
  always @(negedge hclk) begin
    if (ahb_reset_edges >= 3 && ahb_hreadyout !== 1'b1) begin
      report_error($sformatf("ahb_hreadyout is %b after %0d edges of hresetn low", ahb_hreadyout, ahb_reset_edges));
    end
    if (ahb_released && !ahb_done) begin
      if ($isunknown(ahb_hreadyout)) begin
        report_error($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      end
      if ($isunknown(ahb_hresp)) begin
        report_error($sformatf("ahb_hresp is %b", ahb_hresp));
      end
      ahb_checked++;
      if (ahb_checked % 100 == 0) begin
        $display("[%0t] reset_x: %0d hclk cycles checked", $realtime, ahb_checked);
      end
      if (ahb_checked == AHB_CHECK_CYCLES) begin
        ahb_done = 1'b1;
      end
    end
  end

  // Read one register with a single zero-wait OKAY transfer
  task automatic read_register(input logic [7:0] addr, input string name, output logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      report_error($sformatf("%s read address phase not taken (hreadyout %b)", name, ahb_hreadyout));
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      report_error($sformatf("%s read response is hreadyout %b hresp %b, not a zero-wait OKAY",
                             name, ahb_hreadyout, ahb_hresp));
    end
    data = ahb_hrdata;
    $display("[%0t] reset_x: %s read %h, hresp %b", $realtime, name, ahb_hrdata, ahb_hresp);
  endtask

  // Read CTRL and STATUS once after an idle stretch
  // Every bus field but HSEL and HTRANS stays unknown while idle, which the slave must ignore. The loaded flags
  // and the error flag start unknown and only the AHB reset clears them, so STATUS.loaded and STATUS.error must
  // read a known 0.
  initial begin
    logic [31:0] data;
    wait (ahb_released);
    repeat (IDLE_BEFORE_READ) @(negedge hclk);
    read_register(8'h00, "CTRL", data);
    if (data !== 32'h0000_0000) begin
      report_error($sformatf("CTRL read data is %h, not 0 after reset", data));
    end
    read_register(8'h04, "STATUS", data);
    if (data[2] !== 1'b0) begin
      report_error($sformatf("STATUS.loaded is %b, not 0 after reset (STATUS %h)", data[2], data));
    end
    if (data[3] !== 1'b0) begin
      report_error($sformatf("STATUS.error is %b, not 0 after reset (STATUS %h)", data[3], data));
    end
    read_done = 1'b1;
  end

  // Finish when every window is checked
  initial begin
    fork
      wait (core_done && ahb_done && read_done);
      #(10us);
    join_any
    if (!(core_done && ahb_done && read_done)) begin
      report_error($sformatf("run ended early (core %0d, AHB %0d cycles checked, read %b)",
                             core_checked, ahb_checked, read_done));
    end
    $display("[%0t] reset_x: %0d clk and %0d hclk cycles checked, %0d errors",
             $realtime, core_checked, ahb_checked, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown or wrong control outputs", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
