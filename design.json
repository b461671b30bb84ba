{
  "top": "mlse",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_sram.sv",
    "rtl/mlse_regs.sv",
    "rtl/mlse_control.sv",
    "rtl/mlse_input.sv",
    "rtl/mlse_scatter.sv",
    "rtl/mlse_unit_tables.sv",
    "rtl/mlse_unit_buffer.sv",
    "rtl/mlse_unit_branch.sv",
    "rtl/mlse_unit_acs.sv",
    "rtl/mlse_unit.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_reorder.sv",
    "rtl/mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "model/mlse_model_pkg.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=random +seed=2 +period_ns=1.0",
      "+test=random +seed=3 +period_ns=1.0",
      "+test=resets +seed=1 +period_ns=1.0",
      "+test=resets +seed=2 +period_ns=1.0",
      "+test=ahb_reset +seed=1 +period_ns=1.0",
      "+test=both_resets +seed=1 +period_ns=1.0",
      "+test=both_resets +seed=2 +period_ns=1.0",
      "+test=enable +seed=1 +period_ns=1.0",
      "+test=registers +seed=1 +period_ns=1.0",
      "+test=reset_timing +seed=1 +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle_per_unit",
    "claimed": 0.75
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
