// STATUS.error on spare cells
//
// Gate-level patch of release 1.3 on the routed release 1.2 base. Each instance names a spare kind (INV, BUF, NAND2,
// NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, AO22 or SDFH) with the pins of the spare cell. A net that the base has is
// tapped as it is. Any other net is new. An output on a net of the base takes that net over from its driver, whose
// output is left open. Every gate keeps the name of the spare cell that takes it, since a renamed cell would count as
// removed and added. The flop's label is the RTL register that it implements, and the spare stage connects its clock,
// scan enable and scan input.
//
// Nets of the base, by the function that they carry
//   _049914_          next state of u_regs.resp_q, ahead of its hold buffer
//   _049917_          next state of u_regs.ready_q
//   _013469_          !write_done
//   _027438_          access_addr[7:2] != STATUS_WORD
//   _027458_          !lane_enable[0]
//   net6136           ahb_hwdata[3], behind a hold buffer
//   _013820_          hrst
//   _012896_          !ahb_hrdata[3] of release 1.2
//   net4583           ahb_hrdata[3] of release 1.2, the input of its port buffer

module status_error_patch;

  // Note the first cycle of an ERROR response, resp 1 with ready 0
  INV   set_ready (.A(_049917_), .Y(eco_ready_next_n));

  // Decode a clearing write, byte 0x04 written with bit 3 at 1
  NOR2  clear_write (.A(_013469_), .B(_027438_), .Y(eco_status_write));
  NAND2 clear_data (.A(eco_status_write), .B(net6136), .Y(eco_clear_data_n));
  NOR2  clear_lane (.A(eco_clear_data_n), .B(_027458_), .Y(eco_clear));

  // Set over clear, reset over both
  NOR2  keep (.A(status_error_n), .B(eco_clear), .Y(eco_keep));
  AOI21 next_n (.A1(_049914_), .A2(eco_ready_next_n), .B(eco_keep), .Y(eco_next_n));
  NOR2  next (.A(_013820_), .B(eco_next_n), .Y(eco_next));
  SDFH  \u_regs.status_error  (.D(eco_next), .QN(status_error_n));

  // Read the flag as STATUS bit 3
  OAI21 read (.A1(_027438_), .A2(status_error_n), .B(_012896_), .Y(net4583));

endmodule
