rtl/mlse_pkg.sv
rtl/mlse_sync.sv
rtl/mlse_reset_sync.sv
rtl/mlse_clock_gate.sv
rtl/mlse_regs.sv
rtl/mlse_control.sv
models/ICGx1_ASAP7_75t_R.sv
tb/unit/mlse_regs_tb.sv
