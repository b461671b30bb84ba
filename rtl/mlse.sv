// PAM4 sequence detector top

module mlse
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        west_in_valid,
  input  logic [47:0] west_in_data,
  output logic        west_in_ready,
  output logic        west_dec_valid,
  output logic [11:0] west_dec_data,

  output logic        east_dec_valid,
  output logic [11:0] east_dec_data,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int UNITS_EVEN = (NUM_UNITS + 1) / 2;
  localparam int UNITS_ODD = NUM_UNITS / 2;

  logic rst;
  logic hrst;

  logic table_req;
  logic table_ack;
  logic [8*TABLE_ENTRIES-1:0] tables;

  logic       table_strobe;
  logic [5:0] table_index;
  logic [7:0] table_value;
  logic       accept;
  logic       stream_clear;

  logic input_busy;
  logic scatter_busy;
  logic [NUM_UNITS-1:0] unit_busy;
  logic [1:0] traceback_busy;
  logic reorder_busy;

  logic        packed_valid;
  logic        packed_ready;
  logic [63:0] packed_data;

  logic [NUM_UNITS-1:0] unit_request;
  logic [NUM_UNITS-1:0] scatter_load;
  logic                 scatter_first;
  logic [5:0]           scatter_tag;
  logic [63:0]          scatter_data;

  logic [NUM_UNITS-1:0]       sv_valid;
  logic [NUM_UNITS-1:0][4:0]  sv_addr;
  logic [NUM_UNITS-1:0][63:0] sv_data;
  logic [NUM_UNITS-1:0]       sv_accept;
  logic [NUM_UNITS-1:0]       job_valid;
  logic [NUM_UNITS-1:0]       job_slot;
  logic [NUM_UNITS-1:0][1:0]  job_state;
  logic [NUM_UNITS-1:0][5:0]  job_tag;

  logic [UNITS_EVEN-1:0]       even_sv_valid;
  logic [UNITS_EVEN-1:0][4:0]  even_sv_addr;
  logic [UNITS_EVEN-1:0][63:0] even_sv_data;
  logic [UNITS_EVEN-1:0]       even_sv_accept;
  logic [UNITS_EVEN-1:0]       even_job_valid;
  logic [UNITS_EVEN-1:0]       even_job_slot;
  logic [UNITS_EVEN-1:0][1:0]  even_job_state;
  logic [UNITS_EVEN-1:0][5:0]  even_job_tag;

  logic [UNITS_ODD-1:0]       odd_sv_valid;
  logic [UNITS_ODD-1:0][4:0]  odd_sv_addr;
  logic [UNITS_ODD-1:0][63:0] odd_sv_data;
  logic [UNITS_ODD-1:0]       odd_sv_accept;
  logic [UNITS_ODD-1:0]       odd_job_valid;
  logic [UNITS_ODD-1:0]       odd_job_slot;
  logic [UNITS_ODD-1:0][1:0]  odd_job_state;
  logic [UNITS_ODD-1:0][5:0]  odd_job_tag;

  logic [1:0]       ob_request;
  logic [1:0][5:0]  ob_tag;
  logic [1:0][1:0]  ob_word;
  logic [1:0][63:0] ob_data;
  logic [1:0]       ob_grant;

  // Resets
  mlse_reset_sync u_rst_core (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rst     (rst)
  );

  mlse_reset_sync u_rst_ahb (
    .clk     (hclk),
    .rst_n   (hresetn),
    .scan_en (scan_en),
    .rst     (hrst)
  );

  // Registers and tables
  mlse_regs u_regs (
    .hclk          (hclk),
    .hrst          (hrst),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .table_req     (table_req),
    .table_ack     (table_ack),
    .tables        (tables)
  );

  // Enable handshake and table copy
  mlse_control u_control (
    .clk            (clk),
    .rst            (rst),
    .table_req      (table_req),
    .table_ack      (table_ack),
    .tables         (tables),
    .table_strobe   (table_strobe),
    .table_index    (table_index),
    .table_value    (table_value),
    .accept         (accept),
    .stream_clear   (stream_clear),
    .input_busy     (input_busy),
    .scatter_busy   (scatter_busy),
    .unit_busy      (unit_busy),
    .traceback_busy (traceback_busy),
    .reorder_busy   (reorder_busy)
  );

  // West input capture and packing
  mlse_input u_input (
    .clk           (clk),
    .rst           (rst),
    .stream_clear  (stream_clear),
    .accept        (accept),
    .west_in_valid (west_in_valid),
    .west_in_data  (west_in_data),
    .west_in_ready (west_in_ready),
    .packed_valid  (packed_valid),
    .packed_ready  (packed_ready),
    .packed_data   (packed_data),
    .busy          (input_busy)
  );

  // Input banks and block scatter
  mlse_scatter #(
    .SRAM_CLOCK_GATES (1'b1)
  ) u_scatter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stream_clear  (stream_clear),
    .packed_valid  (packed_valid),
    .packed_ready  (packed_ready),
    .packed_data   (packed_data),
    .unit_request  (unit_request),
    .scatter_load  (scatter_load),
    .scatter_first (scatter_first),
    .scatter_tag   (scatter_tag),
    .scatter_data  (scatter_data),
    .busy          (scatter_busy)
  );

  // Decoder units
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    mlse_unit u_unit (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .stream_clear (stream_clear),
      .table_strobe (table_strobe),
      .table_index  (table_index),
      .table_value  (table_value),
      .word_request (unit_request[u]),
      .word_load    (scatter_load[u]),
      .word_first   (scatter_first),
      .word_tag     (scatter_tag),
      .word_data    (scatter_data),
      .sv_valid     (sv_valid[u]),
      .sv_addr      (sv_addr[u]),
      .sv_data      (sv_data[u]),
      .sv_accept    (sv_accept[u]),
      .job_valid    (job_valid[u]),
      .job_slot     (job_slot[u]),
      .job_state    (job_state[u]),
      .job_tag      (job_tag[u]),
      .busy         (unit_busy[u])
    );
  end

  // Split units by survivor bank
  for (genvar l = 0; l < UNITS_EVEN; l++) begin : g_even
    assign even_sv_valid[l] = sv_valid[2*l];
    assign even_sv_addr[l] = sv_addr[2*l];
    assign even_sv_data[l] = sv_data[2*l];
    assign sv_accept[2*l] = even_sv_accept[l];
    assign even_job_valid[l] = job_valid[2*l];
    assign even_job_slot[l] = job_slot[2*l];
    assign even_job_state[l] = job_state[2*l];
    assign even_job_tag[l] = job_tag[2*l];
  end

  for (genvar l = 0; l < UNITS_ODD; l++) begin : g_odd
    assign odd_sv_valid[l] = sv_valid[2*l+1];
    assign odd_sv_addr[l] = sv_addr[2*l+1];
    assign odd_sv_data[l] = sv_data[2*l+1];
    assign sv_accept[2*l+1] = odd_sv_accept[l];
    assign odd_job_valid[l] = job_valid[2*l+1];
    assign odd_job_slot[l] = job_slot[2*l+1];
    assign odd_job_state[l] = job_state[2*l+1];
    assign odd_job_tag[l] = job_tag[2*l+1];
  end

  // Traceback, one engine per survivor bank
  mlse_traceback #(
    .LOCAL_UNITS      (UNITS_EVEN),
    .SRAM_CLOCK_GATES (1'b1)
  ) u_traceback0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stream_clear (stream_clear),
    .sv_valid     (even_sv_valid),
    .sv_addr      (even_sv_addr),
    .sv_data      (even_sv_data),
    .sv_accept    (even_sv_accept),
    .job_valid    (even_job_valid),
    .job_slot     (even_job_slot),
    .job_state    (even_job_state),
    .job_tag      (even_job_tag),
    .ob_request   (ob_request[0]),
    .ob_tag       (ob_tag[0]),
    .ob_word      (ob_word[0]),
    .ob_data      (ob_data[0]),
    .ob_grant     (ob_grant[0]),
    .busy         (traceback_busy[0])
  );

  mlse_traceback #(
    .LOCAL_UNITS      (UNITS_ODD),
    .SRAM_CLOCK_GATES (1'b1)
  ) u_traceback1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stream_clear (stream_clear),
    .sv_valid     (odd_sv_valid),
    .sv_addr      (odd_sv_addr),
    .sv_data      (odd_sv_data),
    .sv_accept    (odd_sv_accept),
    .job_valid    (odd_job_valid),
    .job_slot     (odd_job_slot),
    .job_state    (odd_job_state),
    .job_tag      (odd_job_tag),
    .ob_request   (ob_request[1]),
    .ob_tag       (ob_tag[1]),
    .ob_word      (ob_word[1]),
    .ob_data      (ob_data[1]),
    .ob_grant     (ob_grant[1]),
    .busy         (traceback_busy[1])
  );

  // Output reorder and decision ports
  mlse_reorder #(
    .SRAM_CLOCK_GATES (1'b1)
  ) u_reorder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stream_clear   (stream_clear),
    .ob_request     (ob_request),
    .ob_tag         (ob_tag),
    .ob_word        (ob_word),
    .ob_data        (ob_data),
    .ob_grant       (ob_grant),
    .west_dec_valid (west_dec_valid),
    .west_dec_data  (west_dec_data),
    .east_dec_valid (east_dec_valid),
    .east_dec_data  (east_dec_data),
    .busy           (reorder_busy)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
