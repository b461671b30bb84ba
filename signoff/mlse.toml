# Sign-off configuration of the flat block

include = "signoff/mlse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mlse/synth/mlse.v"
def = "build/mlse/final/mlse.def"
gds = "build/mlse/final/mlse.gds"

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
