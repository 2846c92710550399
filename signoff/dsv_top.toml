include = "signoff/dsv_top.limits.toml"
design = "designs/dsv_top.json"
patience = 3

[files]
synth = "build/dsv_top/synth/dsv_top.v"
def = "build/dsv_top/final/dsv_top.def"
gds = "build/dsv_top/final/dsv_top.gds"

# the locked budgets name the functional mode; shift mode keeps the same external delays
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rfr_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rfq_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 10]
output_pct = [0, 40]

[[mode]]
name = "func"
sdc = ["constraints/dsv_top.func.sdc", "constraints/dsv_top.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsv_top.shift.sdc", "constraints/dsv_top.scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "dsv_slice"
lef = "build/dsv_slice/views/dsv_slice.lef"
gds = "build/dsv_slice/final/dsv_slice.gds"
lib = { slow = "build/dsv_slice/views/dsv_slice_slow.lib", fast = "build/dsv_slice/views/dsv_slice_fast.lib", typical = "build/dsv_slice/views/dsv_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and scan_mode low"
