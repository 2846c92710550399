include = "signoff/dsv_slice.limits.toml"
design = "designs/dsv_slice.json"

[files]
synth = "build/dsv_slice/synth/dsv_slice.v"
def = "build/dsv_slice_eco/final/dsv_slice.def"
gds = "build/dsv_slice_eco/final/dsv_slice.gds"

# the kit update's wire capacitance, 10% over the kit's on M1 to M7, at every corner
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# the slice meets every target on the new wires as it stands, so its ECO changes no cell, and the
# sign-off refuses a start layout that is the final one byte for byte; the netlist is compared instead
[frozen]
start = "build/dsv_slice/final/dsv_slice.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the kit update is taken by ECO on the signed-off layout"

# slice ports are registered inside; the top keeps the rest of each cycle, see the timing budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[timing.port]]
name = "sreq_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sret_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "smiss_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scmd_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "sbeat_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "sinvalidate"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "sidle"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sevents*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 40]

[[mode]]
name = "func"
sdc = ["constraints/dsv_slice.func.sdc", "constraints/dsv_slice.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsv_slice.shift.sdc", "constraints/dsv_slice.scan.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the top's metadata macro, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"
