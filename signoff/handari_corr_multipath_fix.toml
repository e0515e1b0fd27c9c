include = "signoff/handari_corr.limits.toml"
name = "handari_corr_multipath_fix"
design = "design.json"

# Run from the multipath fix's patched copy of the checkout (build/multipath_fix/src). flow is the fix's own work
# folder and base the multipath revision's release 1.2 work folder, both relative to the copy.
[vars]
flow = "../flow"
base = "../../multipath/flow"

[files]
synth = "$flow/synth/handari_corr.v"
def = "$flow/results/asap7/handari_corr/base/6_final.def"
gds = "$flow/results/asap7/handari_corr/base/6_final.gds"

# Metal fix 1 rewires spare cells and tie cells of the revision's all-layer database, so every cell keeps its place
# and the layers below V1 stay as they are. M8, M9, V7 and V8 carry only the power grid and must not change either.
[frozen]
start = "$base/results/asap7/handari_corr/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal fix 1 is a metal-only change on the multipath revision's release 1.2 all-layer database: cells and the layers below V1 stay, and M8, M9, V7 and V8 carry only the power grid"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on scan links between leaves of the clock tree whose hold the chain order could not meet; they sit on the scan path alone"

# Ports the function leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB byte-address bits 1:0 are ignored, and no register field lies above bit 12"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "core_reset_stage"]
modes = ["func"]
reason = "core reset port into its reset synchronizer and the three retiming flops after it"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage", "apb_reset_stage"]
modes = ["func"]
reason = "APB reset port into its reset synchronizer and the three retiming flops after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_running"]
reason = "four-phase request and acknowledge levels, and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_write_data"]
reason = "held stable from before the request rises until the acknowledge is seen; the core loads them when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "loaded only when the core answers a request or refuses one that it has not acknowledged, and the acknowledge stays high through a core reset until the request is seen low, so they are stable from before the acknowledge rises until the request falls; the APB side loads them when the synchronized acknowledge is first seen"
