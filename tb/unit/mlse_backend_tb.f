rtl/mlse_pkg.sv
rtl/mlse_sram.sv
rtl/mlse_traceback.sv
rtl/mlse_reorder.sv
models/fakeram7_128x64.sv
tb/unit/mlse_traceback_ref_pkg.sv
tb/unit/mlse_backend_tb.sv
