# Lane sign-off configuration
include = "signoff/hbp_lane.limits.toml"
design = "designs/hbp_lane.json"

[files]
synth = "build/hbp_lane/synth/hbp_lane.v"
def = "build/hbp_lane/layout/results/asap7/hbp_lane/base/6_final.def"
gds = "build/hbp_lane/layout/results/asap7/hbp_lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hbp_lane.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hbp_lane.sdc"]
vars = { TIMING_MODE = "shift" }

# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The scheduler's list memory, which the slice's bench holds around the lane
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after the first global placement"

# Port budgets, derived in the lane's constraints
[[timing.port]]
name = ["in_*", "out_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n", "cfg_*", "notice_*", "drain_*", "read_grant_*", "return_*", "event_*"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
