# Slice sign-off configuration
include = "signoff/hbp_slice.limits.toml"
design = "designs/hbp_slice.json"

# The AXI4-Lite clock is divided from the core clock, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hbp_slice/synth/hbp_slice.v"
def = "build/hbp_slice/layout/results/asap7/hbp_slice/base/6_final.def"
gds = "build/hbp_slice/layout/results/asap7/hbp_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hbp_slice.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hbp_slice.sdc"]
vars = { TIMING_MODE = "shift" }

# Hardened partitions, each counted in the drop with the power of its own run
[[macro]]
name = "hbp_lane"
lef = "build/hbp_lane/views/hbp_lane.lef"
gds = "build/hbp_lane/layout/results/asap7/hbp_lane/base/6_final.gds"
lib = { slow = "build/hbp_lane/views/hbp_lane_slow.lib", typical = "build/hbp_lane/views/hbp_lane_typical.lib", fast = "build/hbp_lane/views/hbp_lane_fast.lib" }

[[macro]]
name = "hbp_sched"
lef = "build/hbp_sched/views/hbp_sched.lef"
gds = "build/hbp_sched/layout/results/asap7/hbp_sched/base/6_final.gds"
lib = { slow = "build/hbp_sched/views/hbp_sched_slow.lib", typical = "build/hbp_sched/views/hbp_sched_typical.lib", fast = "build/hbp_sched/views/hbp_sched_fast.lib" }

# Bump feed points of each rail on the M9 straps, 50 um apart, as the slice's
# power grid script (flow/hbp_slice/pdn.tcl) writes them for this outline
[power]
sources.VDD = [["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0], ["M9", 25.0, 225.0], ["M9", 25.0, 275.0], ["M9", 25.0, 325.0], ["M9", 25.0, 375.0], ["M9", 25.0, 425.0], ["M9", 25.0, 475.0], ["M9", 25.0, 525.0], ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0], ["M9", 75.0, 275.0], ["M9", 75.0, 325.0], ["M9", 75.0, 375.0], ["M9", 75.0, 425.0], ["M9", 75.0, 475.0], ["M9", 75.0, 525.0], ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0], ["M9", 125.0, 225.0], ["M9", 125.0, 275.0], ["M9", 125.0, 325.0], ["M9", 125.0, 375.0], ["M9", 125.0, 425.0], ["M9", 125.0, 475.0], ["M9", 125.0, 525.0], ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0], ["M9", 175.0, 275.0], ["M9", 175.0, 325.0], ["M9", 175.0, 375.0], ["M9", 175.0, 425.0], ["M9", 175.0, 475.0], ["M9", 175.0, 525.0], ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0], ["M9", 225.0, 225.0], ["M9", 225.0, 275.0], ["M9", 225.0, 325.0], ["M9", 225.0, 375.0], ["M9", 225.0, 425.0], ["M9", 225.0, 475.0], ["M9", 225.0, 525.0], ["M9", 275.0, 25.0], ["M9", 275.0, 75.0], ["M9", 275.0, 125.0], ["M9", 275.0, 175.0], ["M9", 275.0, 225.0], ["M9", 275.0, 275.0], ["M9", 275.0, 325.0], ["M9", 275.0, 375.0], ["M9", 275.0, 425.0], ["M9", 275.0, 475.0], ["M9", 275.0, 525.0], ["M9", 325.0, 25.0], ["M9", 325.0, 75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0], ["M9", 325.0, 225.0], ["M9", 325.0, 275.0], ["M9", 325.0, 325.0], ["M9", 325.0, 375.0], ["M9", 325.0, 425.0], ["M9", 325.0, 475.0], ["M9", 325.0, 525.0], ["M9", 375.0, 25.0], ["M9", 375.0, 75.0], ["M9", 375.0, 125.0], ["M9", 375.0, 175.0], ["M9", 375.0, 225.0], ["M9", 375.0, 275.0], ["M9", 375.0, 325.0], ["M9", 375.0, 375.0], ["M9", 375.0, 425.0], ["M9", 375.0, 475.0], ["M9", 375.0, 525.0]]
sources.VSS = [["M9", 50.0, 25.0], ["M9", 50.0, 75.0], ["M9", 50.0, 125.0], ["M9", 50.0, 175.0], ["M9", 50.0, 225.0], ["M9", 50.0, 275.0], ["M9", 50.0, 325.0], ["M9", 50.0, 375.0], ["M9", 50.0, 425.0], ["M9", 50.0, 475.0], ["M9", 50.0, 525.0], ["M9", 100.0, 25.0], ["M9", 100.0, 75.0], ["M9", 100.0, 125.0], ["M9", 100.0, 175.0], ["M9", 100.0, 225.0], ["M9", 100.0, 275.0], ["M9", 100.0, 325.0], ["M9", 100.0, 375.0], ["M9", 100.0, 425.0], ["M9", 100.0, 475.0], ["M9", 100.0, 525.0], ["M9", 150.0, 25.0], ["M9", 150.0, 75.0], ["M9", 150.0, 125.0], ["M9", 150.0, 175.0], ["M9", 150.0, 225.0], ["M9", 150.0, 275.0], ["M9", 150.0, 325.0], ["M9", 150.0, 375.0], ["M9", 150.0, 425.0], ["M9", 150.0, 475.0], ["M9", 150.0, 525.0], ["M9", 200.0, 25.0], ["M9", 200.0, 75.0], ["M9", 200.0, 125.0], ["M9", 200.0, 175.0], ["M9", 200.0, 225.0], ["M9", 200.0, 275.0], ["M9", 200.0, 325.0], ["M9", 200.0, 375.0], ["M9", 200.0, 425.0], ["M9", 200.0, 475.0], ["M9", 200.0, 525.0], ["M9", 250.0, 25.0], ["M9", 250.0, 75.0], ["M9", 250.0, 125.0], ["M9", 250.0, 175.0], ["M9", 250.0, 225.0], ["M9", 250.0, 275.0], ["M9", 250.0, 325.0], ["M9", 250.0, 375.0], ["M9", 250.0, 425.0], ["M9", 250.0, 475.0], ["M9", 250.0, 525.0], ["M9", 300.0, 25.0], ["M9", 300.0, 75.0], ["M9", 300.0, 125.0], ["M9", 300.0, 175.0], ["M9", 300.0, 225.0], ["M9", 300.0, 275.0], ["M9", 300.0, 325.0], ["M9", 300.0, 375.0], ["M9", 300.0, 425.0], ["M9", 300.0, 475.0], ["M9", 300.0, 525.0], ["M9", 350.0, 25.0], ["M9", 350.0, 75.0], ["M9", 350.0, 125.0], ["M9", 350.0, 175.0], ["M9", 350.0, 225.0], ["M9", 350.0, 275.0], ["M9", 350.0, 325.0], ["M9", 350.0, 375.0], ["M9", 350.0, 425.0], ["M9", 350.0, 475.0], ["M9", 350.0, 525.0]]

# SRAMs inside the partitions, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Register inputs that carry nothing
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every writable register field lies in bits 15:0 and registers are word aligned, so the upper write data, its strobes and the two low address bits are ignored (Fornacite-HBP interfaces, section Registers)"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own two-flop synchronizer"

# Port budgets beside the locked functional ones
[[timing.port]]
name = ["w_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["e_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
