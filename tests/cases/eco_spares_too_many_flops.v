// Bad patch for the spare stage: more flops than the clusters in reach hold
//
// Twenty flops tap the AHB reset net, where the nine clusters within 40 um of its pins hold eighteen spare flops,
// so the spare stage must stop with a plain message at the nineteenth.

module too_many_flops_patch;

  // Ask for twenty flops at one place
  SDFH  flop_00 (.D(_013820_), .QN(case_flop_00));
  SDFH  flop_01 (.D(_013820_), .QN(case_flop_01));
  SDFH  flop_02 (.D(_013820_), .QN(case_flop_02));
  SDFH  flop_03 (.D(_013820_), .QN(case_flop_03));
  SDFH  flop_04 (.D(_013820_), .QN(case_flop_04));
  SDFH  flop_05 (.D(_013820_), .QN(case_flop_05));
  SDFH  flop_06 (.D(_013820_), .QN(case_flop_06));
  SDFH  flop_07 (.D(_013820_), .QN(case_flop_07));
  SDFH  flop_08 (.D(_013820_), .QN(case_flop_08));
  SDFH  flop_09 (.D(_013820_), .QN(case_flop_09));
  SDFH  flop_10 (.D(_013820_), .QN(case_flop_10));
  SDFH  flop_11 (.D(_013820_), .QN(case_flop_11));
  SDFH  flop_12 (.D(_013820_), .QN(case_flop_12));
  SDFH  flop_13 (.D(_013820_), .QN(case_flop_13));
  SDFH  flop_14 (.D(_013820_), .QN(case_flop_14));
  SDFH  flop_15 (.D(_013820_), .QN(case_flop_15));
  SDFH  flop_16 (.D(_013820_), .QN(case_flop_16));
  SDFH  flop_17 (.D(_013820_), .QN(case_flop_17));
  SDFH  flop_18 (.D(_013820_), .QN(case_flop_18));
  SDFH  flop_19 (.D(_013820_), .QN(case_flop_19));

endmodule
