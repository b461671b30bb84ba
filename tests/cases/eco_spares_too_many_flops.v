// Bad patch for the spare stage: more flops than the clusters in reach hold
//
// Twenty flops tap the net of the AHB reset input, hresetn, whose name every base keeps. The clusters within 40 um of
// its pins hold fewer than twenty spare flops, so the spare stage must stop with a plain message before the last.

module too_many_flops_patch;

  // Ask for twenty flops at one place
  SDFH  flop_00 (.D(hresetn), .QN(case_flop_00));
  SDFH  flop_01 (.D(hresetn), .QN(case_flop_01));
  SDFH  flop_02 (.D(hresetn), .QN(case_flop_02));
  SDFH  flop_03 (.D(hresetn), .QN(case_flop_03));
  SDFH  flop_04 (.D(hresetn), .QN(case_flop_04));
  SDFH  flop_05 (.D(hresetn), .QN(case_flop_05));
  SDFH  flop_06 (.D(hresetn), .QN(case_flop_06));
  SDFH  flop_07 (.D(hresetn), .QN(case_flop_07));
  SDFH  flop_08 (.D(hresetn), .QN(case_flop_08));
  SDFH  flop_09 (.D(hresetn), .QN(case_flop_09));
  SDFH  flop_10 (.D(hresetn), .QN(case_flop_10));
  SDFH  flop_11 (.D(hresetn), .QN(case_flop_11));
  SDFH  flop_12 (.D(hresetn), .QN(case_flop_12));
  SDFH  flop_13 (.D(hresetn), .QN(case_flop_13));
  SDFH  flop_14 (.D(hresetn), .QN(case_flop_14));
  SDFH  flop_15 (.D(hresetn), .QN(case_flop_15));
  SDFH  flop_16 (.D(hresetn), .QN(case_flop_16));
  SDFH  flop_17 (.D(hresetn), .QN(case_flop_17));
  SDFH  flop_18 (.D(hresetn), .QN(case_flop_18));
  SDFH  flop_19 (.D(hresetn), .QN(case_flop_19));

endmodule
