rtl/mlse_pkg.sv
rtl/mlse_sync.sv
rtl/mlse_reset_sync.sv
rtl/mlse_control.sv
tb/unit/mlse_control_tb.sv
