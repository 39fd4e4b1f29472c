include = "signoff/kmb_slice.limits.toml"
design = "designs/kmb_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/kmb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kmb_slice.shift.sdc"]

# Every slice port has a register directly behind it. The slice keeps 150 ps of
# the 850 ps that a stage between the levels has for logic and wire, and the
# top keeps 700 ps, so the budgets below are what the top and the clock skew
# between the levels use up outside the slice.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.885]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties the scan outputs low"

[files]
synth = "build/flow/kmb_slice/1_synth.v"
def = "build/flow/kmb_slice/6_route.def"
gds = "build/flow/kmb_slice/6_route.gds"
