# Sign-off configuration of the release 1.1 ECO on the 1.0 database

include = "signoff/mlse.limits.toml"
name = "mlse_eco1"
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/mlse.v"
def = "build/eco1/final/mlse.def"
gds = "build/eco1/final/mlse.gds"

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
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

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
# Feed points of the lane's bump array on the M9 straps: a 50 um grid per rail, VSS offset from VDD by
# (25, 25) um, each point on the nearest M9 strap of its net (scripts/feed_points prints them from the final DEF)
[power]
corner = "SS"
sources.VDD = [["M9", 40.340, 6.350], ["M9", 88.940, 6.350], ["M9", 142.940, 6.350], ["M9", 191.540, 6.350], ["M9", 40.340, 56.350], ["M9", 88.940, 56.350], ["M9", 142.940, 56.350], ["M9", 191.540, 56.350], ["M9", 40.340, 106.350], ["M9", 88.940, 106.350], ["M9", 142.940, 106.350], ["M9", 191.540, 106.350]]
sources.VSS = [["M9", 16.040, 31.350], ["M9", 64.640, 31.350], ["M9", 113.240, 31.350], ["M9", 167.240, 31.350], ["M9", 16.040, 81.350], ["M9", 64.640, 81.350], ["M9", 113.240, 81.350], ["M9", 167.240, 81.350], ["M9", 16.040, 131.350], ["M9", 64.640, 131.350], ["M9", 113.240, 131.350], ["M9", 167.240, 131.350]]

# The ECO against the routed 1.0 database
[frozen]
start = "build/mlse/final/mlse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old cones of ready_q, resp_q and ahb_hrdata[2] that drive nothing after the patch are removed.
# The 48 loaded flags join the hclk tree on four new leaf buffers, each a copy of a 1.0 leaf buffer on that buffer's
# own input net.
except = [
  "eco1_clock_buffer_*", "u_regs.entry_loaded*",
  "_071434_", "_109179_", "_109177_", "_071433_", "_109178_", "_109146_", "_096387_", "_071429_", "_071431_", "_071430_", "_071432_", "_109147_", "_096098_", "_109145_", "_096055_", "_095827_", "_102911_", "_096097_", "_087452_", "_102910_", "_087451_", "_087448_", "_087449_", "_087450_", "_087454_", "_102909_", "_087453_", "_096096_",
]
reason = "the ECO removes the gates that its new cones replace, and adds the loaded flags with their leaf buffers to the hclk tree"

# Goals of the ECO
# The synthesized patch is 304 cells (256 gates in the cones of the changed endpoints and 48 flags). Cells added
# may exceed it only by a leaf buffer for every 12 flags and by repair buffers up to a tenth of the patch. Each
# added cell drives one new net, and each of its inputs may join a 1.0 net, so no more than twice the patch's
# cells can be routed again, the router's moves of neighbouring wires included.
[[goal]]
figure = "cells_added"
max = 338

[[goal]]
figure = "nets_rerouted"
max = 608

# Setup at SS and hold at FF no worse than release 1.0 less 5 ps
[[goal]]
figure = "setup_slack_ns"
min = 0.0476

[[goal]]
figure = "hold_slack_ns"
min = 0.0108
