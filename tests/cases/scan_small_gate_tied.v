// Small scan netlist with a clock gate left out of scan

// This is scan_small.v with the test enable of u_gate0 on a tie cell, as synthesis writes the gates that it adds,
// so that its flops would not shift. The chain tracer must fail on it.

module mlse(clk, rst_n, hclk, hresetn, west_in_valid, west_in_data, west_in_ready, west_dec_valid,
    west_dec_data, east_dec_valid, east_dec_data, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
    ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input west_in_valid;
  input [47:0] west_in_data;
  output west_in_ready;
  output west_dec_valid;
  output [11:0] west_dec_data;
  output east_dec_valid;
  output [11:0] east_dec_data;
  input ahb_hsel;
  input [7:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire gate0_test;
  wire clk_b;
  wire gclk0;
  wire gclk1;
  wire hgclk;
  wire se_a;
  wire se_n;
  wire se_b;
  wire rst_meta;
  wire rst_q;
  wire n_and0;
  wire n_ready;
  wire [63:0] ram_q;
  wire q0_0;
  wire q0_1;
  wire q1_0;
  wire q1_1;
  wire q1_1_hold;
  wire q1_2;
  wire q1_3;
  wire q1_4;
  wire q2_0;
  wire q2_1;
  wire q2_1_n;
  wire q2_2;
  wire q4_0;
  wire q4_1;
  wire q4_2;
  wire q4_3;
  wire q4_4;
  wire q5_0;
  wire q5_1;
  wire q5_2;
  wire in6_b;
  wire q6_0;
  wire q6_1;
  wire q7_0;
  wire q7_1;
  wire q7_2;
  wire q7_2_n;
  wire q7_2_p;
  wire q7_3;
  wire q7_4;
  wire q7_5;
  wire q7_6;

  // Scan enable tree
  BUFx4_ASAP7_75t_SL se_buf0 (
    .A(scan_en),
    .Y(se_a)
  );
  INVx2_ASAP7_75t_L se_inv0 (
    .A(scan_en),
    .Y(se_n)
  );
  INVx2_ASAP7_75t_R se_inv1 (
    .A(se_n),
    .Y(se_b)
  );

  // Clock buffer and gates
  BUFx4_ASAP7_75t_R clk_buf0 (
    .A(clk),
    .Y(clk_b)
  );
  TIELOx1_ASAP7_75t_R gate0_tie (
    .L(gate0_test)
  );
  ICGx1_ASAP7_75t_R \u_gate0.u_icg  (
    .CLK(clk),
    .ENA(west_in_valid),
    .SE(gate0_test),
    .GCLK(gclk0)
  );
  ICGx1_ASAP7_75t_R \u_gate1.u_icg  (
    .CLK(clk_b),
    .ENA(q4_4),
    .SE(se_b),
    .GCLK(gclk1)
  );
  ICGx1_ASAP7_75t_R \u_gate2.u_icg  (
    .CLK(hclk),
    .ENA(ahb_hsel),
    .SE(scan_en),
    .GCLK(hgclk)
  );

  // Reset synchronizer, not on any chain
  DFFHQNx1_ASAP7_75t_R \u_rst.sync_meta$_DFF_P_  (
    .CLK(clk),
    .D(rst_n),
    .QN(rst_meta)
  );
  DFFHQNx1_ASAP7_75t_R \u_rst.sync_q$_DFF_P_  (
    .CLK(clk),
    .D(rst_meta),
    .QN(rst_q)
  );

  // Functional logic
  NAND2xp33_ASAP7_75t_R func0 (
    .A(q0_0),
    .B(west_in_data[1]),
    .Y(n_and0)
  );
  AND2x2_ASAP7_75t_L func1 (
    .A(q1_4),
    .B(q7_6),
    .Y(n_ready)
  );
  INVx1_ASAP7_75t_SL func2 (
    .A(n_ready),
    .Y(west_in_ready)
  );
  TIELOx1_ASAP7_75t_R tie0 (
    .L(west_dec_valid)
  );
  TIELOx1_ASAP7_75t_R tie1 (
    .L(east_dec_valid)
  );
  TIEHIx1_ASAP7_75t_R tie2 (
    .H(ahb_hreadyout)
  );
  TIELOx1_ASAP7_75t_R tie3 (
    .L(ahb_hresp)
  );
  fakeram7_128x64 \u_ram.u_ram  (
    .clk(clk),
    .ce_in(west_in_valid),
    .we_in(west_in_data[2]),
    .addr_in({ west_in_data[9], west_in_data[8], west_in_data[7], west_in_data[6], west_in_data[5],
      west_in_data[4], west_in_data[3] }),
    .wd_in({ west_in_data[47:0], ahb_hwdata[15:0] }),
    .rd_out(ram_q)
  );

  // Chain 0
  SDFHx1_ASAP7_75t_R \u_input.valid_q$_DFF_P_  (
    .CLK(clk),
    .D(west_in_valid),
    .SE(se_a),
    .SI(scan_in[0]),
    .QN(q0_0)
  );
  SDFHx1_ASAP7_75t_R \u_input.beat_q[0]$_DFFE_PP_  (
    .CLK(gclk0),
    .D(n_and0),
    .SE(se_a),
    .SI(q0_0),
    .QN(q0_1)
  );
  SDFHx1_ASAP7_75t_R \u_input.beat_q[1]$_DFFE_PP_  (
    .CLK(clk_b),
    .D(ram_q[0]),
    .SE(se_a),
    .SI(q0_1),
    .QN(scan_out[3])
  );

  // Chain 1, with a hold buffer
  SDFHx1_ASAP7_75t_R f1_0 (
    .CLK(clk_b),
    .D(west_in_data[10]),
    .SE(se_a),
    .SI(scan_in[1]),
    .QN(q1_0)
  );
  SDFHx1_ASAP7_75t_R f1_1 (
    .CLK(clk),
    .D(q1_0),
    .SE(se_a),
    .SI(q1_0),
    .QN(q1_1)
  );
  HB1xp67_ASAP7_75t_R hold0 (
    .A(q1_1),
    .Y(q1_1_hold)
  );
  SDFHx1_ASAP7_75t_R f1_2 (
    .CLK(clk_b),
    .D(q1_1),
    .SE(se_a),
    .SI(q1_1_hold),
    .QN(q1_2)
  );
  SDFHx1_ASAP7_75t_R f1_3 (
    .CLK(clk),
    .D(west_in_data[11]),
    .SE(se_a),
    .SI(q1_2),
    .QN(q1_3)
  );
  SDFHx1_ASAP7_75t_R f1_4 (
    .CLK(clk_b),
    .D(q1_3),
    .SE(se_a),
    .SI(q1_3),
    .QN(q1_4)
  );
  BUFx2_ASAP7_75t_L out1_buf (
    .A(q1_4),
    .Y(scan_out[1])
  );

  // Chain 2, with an inverter
  SDFHx1_ASAP7_75t_R f2_0 (
    .CLK(clk),
    .D(west_in_data[12]),
    .SE(se_a),
    .SI(scan_in[2]),
    .QN(q2_0)
  );
  SDFHx1_ASAP7_75t_R f2_1 (
    .CLK(clk),
    .D(q2_0),
    .SE(se_a),
    .SI(q2_0),
    .QN(q2_1)
  );
  INVx1_ASAP7_75t_L inv2 (
    .A(q2_1),
    .Y(q2_1_n)
  );
  SDFHx1_ASAP7_75t_R f2_2 (
    .CLK(clk),
    .D(q2_1),
    .SE(se_a),
    .SI(q2_1_n),
    .QN(q2_2)
  );
  SDFHx1_ASAP7_75t_R f2_3 (
    .CLK(clk),
    .D(west_in_data[13]),
    .SE(se_a),
    .SI(q2_2),
    .QN(scan_out[7])
  );

  // Chain 3, one flop
  SDFHx1_ASAP7_75t_R \u_control.state[0]$_DFF_P_  (
    .CLK(clk),
    .D(rst_q),
    .SE(se_a),
    .SI(scan_in[3]),
    .QN(scan_out[0])
  );

  // Chain 4, behind a gate whose enable comes from its own chain
  SDFHx1_ASAP7_75t_R f4_0 (
    .CLK(gclk1),
    .D(west_in_data[14]),
    .SE(se_b),
    .SI(scan_in[4]),
    .QN(q4_0)
  );
  SDFHx1_ASAP7_75t_R f4_1 (
    .CLK(gclk1),
    .D(q4_0),
    .SE(se_b),
    .SI(q4_0),
    .QN(q4_1)
  );
  SDFHx1_ASAP7_75t_R f4_2 (
    .CLK(gclk1),
    .D(q4_1),
    .SE(se_b),
    .SI(q4_1),
    .QN(q4_2)
  );
  SDFHx1_ASAP7_75t_R f4_3 (
    .CLK(gclk1),
    .D(q4_2),
    .SE(se_b),
    .SI(q4_2),
    .QN(q4_3)
  );
  SDFHx1_ASAP7_75t_R f4_4 (
    .CLK(gclk1),
    .D(q4_3),
    .SE(se_b),
    .SI(q4_3),
    .QN(q4_4)
  );
  SDFHx1_ASAP7_75t_R f4_5 (
    .CLK(gclk1),
    .D(q4_4),
    .SE(se_b),
    .SI(q4_4),
    .QN(scan_out[4])
  );

  // Chain 5, hclk
  SDFHx1_ASAP7_75t_R \u_regs.tables[0]$_DFFE_PP_  (
    .CLK(hgclk),
    .D(ahb_hwdata[0]),
    .SE(se_b),
    .SI(scan_in[5]),
    .QN(q5_0)
  );
  SDFHx1_ASAP7_75t_R \u_regs.tables[1]$_DFFE_PP_  (
    .CLK(hgclk),
    .D(ahb_hwdata[1]),
    .SE(se_b),
    .SI(q5_0),
    .QN(q5_1)
  );
  SDFHx1_ASAP7_75t_R \u_regs.enable$_DFF_P_  (
    .CLK(hclk),
    .D(ahb_hwdata[2]),
    .SE(se_b),
    .SI(q5_1),
    .QN(q5_2)
  );
  SDFHx1_ASAP7_75t_R \u_regs.resp_q$_DFF_P_  (
    .CLK(hclk),
    .D(q5_2),
    .SE(se_b),
    .SI(q5_2),
    .QN(scan_out[5])
  );

  // Chain 6, buffered ports
  BUFx2_ASAP7_75t_SL in6_buf (
    .A(scan_in[6]),
    .Y(in6_b)
  );
  SDFHx1_ASAP7_75t_R f6_0 (
    .CLK(clk),
    .D(west_in_data[15]),
    .SE(se_b),
    .SI(in6_b),
    .QN(q6_0)
  );
  SDFHx1_ASAP7_75t_R f6_1 (
    .CLK(clk),
    .D(q6_0),
    .SE(se_b),
    .SI(q6_0),
    .QN(q6_1)
  );
  BUFx2_ASAP7_75t_L out6_buf (
    .A(q6_1),
    .Y(scan_out[2])
  );

  // Chain 7, two inverters in a row
  SDFHx1_ASAP7_75t_R f7_0 (
    .CLK(clk_b),
    .D(west_in_data[16]),
    .SE(se_b),
    .SI(scan_in[7]),
    .QN(q7_0)
  );
  SDFHx1_ASAP7_75t_R f7_1 (
    .CLK(clk_b),
    .D(q7_0),
    .SE(se_b),
    .SI(q7_0),
    .QN(q7_1)
  );
  SDFHx1_ASAP7_75t_R f7_2 (
    .CLK(clk_b),
    .D(q7_1),
    .SE(se_b),
    .SI(q7_1),
    .QN(q7_2)
  );
  INVx1_ASAP7_75t_SL inv7a (
    .A(q7_2),
    .Y(q7_2_n)
  );
  INVx1_ASAP7_75t_R inv7b (
    .A(q7_2_n),
    .Y(q7_2_p)
  );
  SDFHx1_ASAP7_75t_R f7_3 (
    .CLK(clk_b),
    .D(q7_2),
    .SE(se_b),
    .SI(q7_2_p),
    .QN(q7_3)
  );
  SDFHx1_ASAP7_75t_R f7_4 (
    .CLK(clk_b),
    .D(q7_3),
    .SE(se_b),
    .SI(q7_3),
    .QN(q7_4)
  );
  SDFHx1_ASAP7_75t_R f7_5 (
    .CLK(clk_b),
    .D(q7_4),
    .SE(se_b),
    .SI(q7_4),
    .QN(q7_5)
  );
  SDFHx1_ASAP7_75t_R f7_6 (
    .CLK(clk_b),
    .D(q7_5),
    .SE(se_b),
    .SI(q7_5),
    .QN(q7_6)
  );
  assign scan_out[6] = q7_6;

endmodule
