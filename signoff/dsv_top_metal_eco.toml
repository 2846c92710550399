include = "signoff/dsv_top.limits.toml"
design = "designs/dsv_top_metal_eco.json"
patience = 3

[files]
synth = "build/metal_eco/synth/dsv_top.v"
def = "build/dsv_top_metal_eco/final/dsv_top.def"
gds = "build/dsv_top_metal_eco/final/dsv_top.gds"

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

# the freeze bit is wired on the kit update's layout in the metal layers, with its base layers,
# ports and outline kept
[frozen]
start = "build/dsv_top_eco/final/dsv_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the freeze bit is taken on spare cells in the metal layers alone"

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

# in shift mode the reset pins pass the synchronizers' bypass and are timed like other inputs
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_pct = [0, 10]

[[timing.port]]
name = "apb_rst_n"
modes = ["shift"]
input_pct = [0, 10]

[[mode]]
name = "func"
sdc = ["constraints/dsv_top.func.sdc", "constraints/dsv_top.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsv_top.shift.sdc", "constraints/dsv_top.scan.sdc"]

# capture mode with scan_mode at 1, where each reset pin reaches the logic through the synchronizers' bypass
[[extra_bench]]
top = "dsv_scan_reset_tb"
files = ["build/metal_eco/source/tb/dsv_scan_reset_tb.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/metal_eco/source/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/metal_eco/source/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "dsv_slice"
lef = "build/dsv_slice_eco/views/dsv_slice.lef"
gds = "build/dsv_slice_eco/final/dsv_slice.gds"
lib = { slow = "build/dsv_slice_eco/views/dsv_slice_slow.lib", fast = "build/dsv_slice_eco/views/dsv_slice_fast.lib", typical = "build/dsv_slice_eco/views/dsv_slice_typical.lib" }
report = "build/signoff/dsv_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and each core chain continues from a slice's scan output through the top's own flops; functional mode holds scan_en and scan_mode low"

[[allow]]
what = "unread_input"
names = ["req_data[13]", "req_data[14]", "req_data[15]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "reserved request bits are ignored, and APB addresses are word addresses"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_apb_bridge.request"]
reason = "the bridge's request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_core.first_stage", "u_core_reset_core.second_stage"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer. With scan_mode at 0 the synchronizer's bypass cells pass its own stages, so the pin reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_apb.first_stage", "u_apb_reset_apb.second_stage", "u_apb_reset_core.first_stage", "u_apb_reset_core.second_stage"]
reason = "the APB reset pin, asserted asynchronously and released through a synchronizer in each domain. With scan_mode at 0 the synchronizers' bypass cells pass their own stages, so the pin reaches nothing else"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.read_word", "u_apb_bridge.read_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "the core's answer is held while the acknowledge is high, and the APB side loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_address", "u_apb_bridge.held_write_data"]
to = ["u_apb_bridge.access_write", "u_apb_bridge.access_address", "u_apb_bridge.access_write_data"]
reason = "the APB side holds the transfer while its request is high, and the core loads it only on the synchronized request"
