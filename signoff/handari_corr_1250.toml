include = "signoff/handari_corr_1250.limits.toml"
name = "handari_corr_1250"
design = "design.json"

# Run from the speed grade's patched copy of the checkout (build/grade/src), which carries metal fix 1 in its RTL.
# flow is the speed grade's own work folder and fix the base fix's, both relative to the copy.
[vars]
flow = "../flow"
fix = "../../report_fix/flow"

[files]
synth = "$flow/synth/handari_corr.v"
def = "$flow/results/asap7/handari_corr/base/6_final.def"
gds = "$flow/results/asap7/handari_corr/base/6_final.gds"

# The speed grade is a new all-layer database of the base fix's function and a drop-in replacement for the base:
# ports, pin shapes and order, and the outline are the base fix's, and M8, M9, V7 and V8, which carry only the power
# grid, must be the base fix's to the shape. Macro placement and the grid below M8 are held by the project's
# floorplan comparison.
[frozen]
start = "$fix/results/asap7/handari_corr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the 1.25 GHz speed grade is a drop-in replacement for the base, laid out in the base fix's outline, pins and power grid"

# The workload runs the bench's core clock at the speed grade's period, so that activity and power are those of
# 1.25 GHz
[power]
workload = "test=workload +period_ns=0.8"

# Modes
[[mode]]
name = "func"
sdc = ["grade/func.sdc"]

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
