rtl/mlse_pkg.sv
rtl/mlse_sram.sv
rtl/mlse_input.sv
rtl/mlse_scatter.sv
models/fakeram7_128x64.sv
tb/unit/mlse_scatter_tb.sv
