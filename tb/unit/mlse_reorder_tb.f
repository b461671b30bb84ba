rtl/mlse_pkg.sv
rtl/mlse_sram.sv
rtl/mlse_reorder.sv
models/fakeram7_128x64.sv
tb/unit/mlse_reorder_tb.sv
