# IRURTZUN-MLSE sign-off limits, 1 GHz speed grade in the tall outline
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, both clocks on their own ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# West interface, equalizer side: 65% of the core period outside
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# East interface, FEC side: 45% of the core period outside
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

# Every other port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw.fakeram7_128x64 = 1.5

# Sustained workload, per decoder unit
[[goal]]
figure = "bench_symbols_per_cycle_per_unit"
min = 0.75

# Tall outline for a column of abutted slots: 137.70 x 206.55 um, 1:1.5, the area of the 1 GHz grade
[[goal]]
figure = "die_area_um2"
max = 28442

[[goal]]
figure = "die_width_um"
min = 137.699
max = 137.701

[[goal]]
figure = "die_height_um"
min = 206.549
max = 206.551
