rtl/mlse_pkg.sv
rtl/mlse_clock_gate.sv
rtl/mlse_unit_tables.sv
rtl/mlse_unit_buffer.sv
rtl/mlse_unit_branch.sv
rtl/mlse_unit_acs.sv
rtl/mlse_unit.sv
models/ICGx1_ASAP7_75t_R.sv
model/mlse_model_pkg.sv
tb/unit/mlse_unit_tb.sv
