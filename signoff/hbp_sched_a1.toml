# Scheduler A1 sign-off configuration
# The A1 design description, RTL and bench are the patched copy that make
# writes under build/a1 (make a1-sources), and the layout is the A1 flow
# variant that the ECO writes beside the A0 results (make eco-hbp_sched).
include = "signoff/hbp_sched.limits.toml"
design = "build/a1/designs/hbp_sched.json"

[files]
synth = "build/a1/hbp_sched/synth/hbp_sched.v"
def = "build/hbp_sched/layout/results/asap7/hbp_sched/a1/6_final.def"
gds = "build/hbp_sched/layout/results/asap7/hbp_sched/a1/6_final.gds"

# Metal-only change on the routed A0 layout
# The check counts V1 cuts with M1. A spare gate's output pin lies on M1 alone,
# so every net that the ECO connects gains a V1 cut on a pin, and the nets that
# the ECO routes again may take other cuts. Those nets are listed under except:
# the new nets (a1_*), the spare clusters' nets (spare_*), the count flops'
# inverted outputs and the preference flops' old D nets, which A0 keeps under
# the RTL's names. The layer XOR through M1 (make xor-hbp_sched) shows that no
# M1 shape changes.
[frozen]
start = "build/hbp_sched/layout/results/asap7/hbp_sched/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
except = ["a1_*", "spare_*", "g_write*.u_queue.count_low*", "u_eligible.prefer_write_load*"]
reason = "A1 rewires spare cells placed in A0 and routes again only the nets it changes, the new nets (a1_*), the spare clusters' tie and scan nets (spare_*), the write count flops' QN nets (count_low) and the preference flops' old D nets (prefer_write_load), whose V1 cuts on M1 pins change while M1 itself stays as in A0"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hbp_sched.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hbp_sched.sdc"]
vars = { TIMING_MODE = "shift" }

# SRAMs, with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The lanes' memories, which the slice's bench holds around the scheduler
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after the first global placement"

# Port budgets, derived in the scheduler's constraints
[[timing.port]]
name = ["rd_*", "free_*", "wdone_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n", "cfg_*", "notice_*", "drain_grant_*", "read_grant_*", "return_*", "cmd_*", "event_*"]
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
