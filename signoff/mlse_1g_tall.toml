# Sign-off configuration of the flat block, 1 GHz speed grade in the tall outline

include = "signoff/mlse_1g_tall.limits.toml"
name = "mlse_1g_tall"
design = "design.json"
patience = 3

# Build folder of the part; -D build=FOLDER signs off a copy kept elsewhere
[vars]
build = "build/mlse_tall"

[files]
synth = "$build/synth/mlse.v"
def = "$build/final/mlse.def"
gds = "$build/final/mlse.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Budgets of the functional ports in scan shift, where they only need to hold still
[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which a slave that answers every transfer alike does not need"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.table_req"]
reason = "the enable request enters the core clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.table_ack"]
reason = "the core acknowledge enters the AHB clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tables"]
to = ["u_control.table_value"]
reason = "the entries change only by an OKAY table write, which is refused while busy; busy is 1 from the request's rise until the synchronized acknowledge has fallen, an AHB reset holds it at 1 and leaves the entries as they are, and the core samples them only in its copy state, which follows from the request synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is synchronized for assertion and release by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB reset is synchronized for assertion and release by its own two-flop synchronizer"

# Static drop at the slow corner, where every target holds
# Feed points of the lane's bump array on the M9 straps: a 50 um grid per rail aligned to the slot's lower-left
# corner, a VDD bump on the corner and VSS offset by (25, 25) um, each point on the nearest M9 strap of its net
# (scripts/feed_points prints them from the final DEF)
[power]
corner = "SS"
sources.VDD = [["M9", 6.860, 2.151], ["M9", 50.060, 2.151], ["M9", 98.660, 2.151], ["M9", 6.860, 50.000], ["M9", 50.060, 50.000], ["M9", 98.660, 50.000], ["M9", 6.860, 100.000], ["M9", 50.060, 100.000], ["M9", 98.660, 100.000], ["M9", 6.860, 150.000], ["M9", 50.060, 150.000], ["M9", 98.660, 150.000], ["M9", 6.860, 200.000], ["M9", 50.060, 200.000], ["M9", 98.660, 200.000]]
sources.VSS = [["M9", 25.760, 25.000], ["M9", 74.360, 25.000], ["M9", 122.960, 25.000], ["M9", 25.760, 75.000], ["M9", 74.360, 75.000], ["M9", 122.960, 75.000], ["M9", 25.760, 125.000], ["M9", 74.360, 125.000], ["M9", 122.960, 125.000], ["M9", 25.760, 175.000], ["M9", 74.360, 175.000], ["M9", 122.960, 175.000]]

# Abutment with the copies above and below
[decks]
own = ["rules/abutment.drc"]


# Deliberate fault of the SRAM clock gates: the output buffer's gate stays open in idle cycles
# The wide part's configuration plants the other fault, a gate closed in an access cycle.
[[fault]]
patch = "tests/cases/fault_buffer_gate_open.patch"
fails = "bench"

# Release 4.0: the 1 GHz grade with the SRAM clocks gated by their accesses
# Power is release 3.0's 58.9 mW less most of the SRAM clock-pin energy of idle cycles; area is release 2.0's bound.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "cell_area_um2"
max = 10680
