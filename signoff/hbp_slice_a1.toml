# Slice A1 sign-off configuration
# The A1 design description, RTL and bench are the patched copy that make
# writes under build/a1 (make a1-sources), and the layout is the A1 flow
# variant that the ECO writes beside the A0 results (make eco-hbp_slice).
include = "signoff/hbp_slice.limits.toml"
design = "build/a1/designs/hbp_slice.json"

# The AXI4-Lite clock is divided from the core clock, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/a1/hbp_slice/synth/hbp_slice.v"
def = "build/hbp_slice/layout/results/asap7/hbp_slice/a1/6_final.def"
gds = "build/hbp_slice/layout/results/asap7/hbp_slice/a1/6_final.gds"

# Metal-only change on the routed A0 layout
# The check counts V1 cuts with M1. A spare gate's output pin lies on M1 alone,
# so every net that the ECO connects gains a V1 cut on a pin, and the nets that
# the ECO routes again may take other cuts. Those nets are listed under except,
# and the layer XOR through M1 (make xor-hbp_slice) shows that no M1 shape changes.
[frozen]
start = "build/hbp_slice/layout/results/asap7/hbp_slice/base/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1"]
except = ["a1_*", "spare_*", "u_xbar.no_credit_return*", "u_regs.reserved_clear*", "u_regs.status_read", "u_regs.read_data_low*"]
reason = "A1 rewires spare cells placed in A0 and routes again only the nets it changes, the new nets (a1_*), the spare clusters' tie and scan nets (spare_*) and the crossbar's drop nets and the register block's clear, read select and low read data nets, whose V1 cuts on M1 pins change while M1 itself stays as in A0"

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

# The scheduler's A1 stream; its abstract and timing views are A0's, since
# A1 changes no pin and only paths inside it
[[macro]]
name = "hbp_sched"
lef = "build/hbp_sched/views/hbp_sched.lef"
gds = "build/hbp_sched/layout/results/asap7/hbp_sched/a1/6_final.gds"
lib = { slow = "build/hbp_sched/views/hbp_sched_slow.lib", typical = "build/hbp_sched/views/hbp_sched_typical.lib", fast = "build/hbp_sched/views/hbp_sched_fast.lib" }

# Bump feed points of each rail, 50 um apart, three on each of the two M9
# straps under a bump's pad, as the slice's power grid script
# (flow/hbp_slice/pdn.tcl) writes them for this outline
[power]
sources.VDD = [["M9", 21.8, 21.0], ["M9", 21.8, 25.0], ["M9", 21.8, 29.0], ["M9", 28.2, 21.0], ["M9", 28.2, 25.0], ["M9", 28.2, 29.0], ["M9", 21.8, 71.0], ["M9", 21.8, 75.0], ["M9", 21.8, 79.0], ["M9", 28.2, 71.0], ["M9", 28.2, 75.0], ["M9", 28.2, 79.0], ["M9", 21.8, 121.0], ["M9", 21.8, 125.0], ["M9", 21.8, 129.0], ["M9", 28.2, 121.0], ["M9", 28.2, 125.0], ["M9", 28.2, 129.0], ["M9", 21.8, 171.0], ["M9", 21.8, 175.0], ["M9", 21.8, 179.0], ["M9", 28.2, 171.0], ["M9", 28.2, 175.0], ["M9", 28.2, 179.0], ["M9", 21.8, 221.0], ["M9", 21.8, 225.0], ["M9", 21.8, 229.0], ["M9", 28.2, 221.0], ["M9", 28.2, 225.0], ["M9", 28.2, 229.0], ["M9", 21.8, 271.0], ["M9", 21.8, 275.0], ["M9", 21.8, 279.0], ["M9", 28.2, 271.0], ["M9", 28.2, 275.0], ["M9", 28.2, 279.0], ["M9", 21.8, 321.0], ["M9", 21.8, 325.0], ["M9", 21.8, 329.0], ["M9", 28.2, 321.0], ["M9", 28.2, 325.0], ["M9", 28.2, 329.0], ["M9", 21.8, 371.0], ["M9", 21.8, 375.0], ["M9", 21.8, 379.0], ["M9", 28.2, 371.0], ["M9", 28.2, 375.0], ["M9", 28.2, 379.0], ["M9", 21.8, 421.0], ["M9", 21.8, 425.0], ["M9", 21.8, 429.0], ["M9", 28.2, 421.0], ["M9", 28.2, 425.0], ["M9", 28.2, 429.0], ["M9", 21.8, 471.0], ["M9", 21.8, 475.0], ["M9", 21.8, 479.0], ["M9", 28.2, 471.0], ["M9", 28.2, 475.0], ["M9", 28.2, 479.0], ["M9", 21.8, 521.0], ["M9", 21.8, 525.0], ["M9", 21.8, 529.0], ["M9", 28.2, 521.0], ["M9", 28.2, 525.0], ["M9", 28.2, 529.0], ["M9", 71.8, 21.0], ["M9", 71.8, 25.0], ["M9", 71.8, 29.0], ["M9", 78.2, 21.0], ["M9", 78.2, 25.0], ["M9", 78.2, 29.0], ["M9", 71.8, 71.0], ["M9", 71.8, 75.0], ["M9", 71.8, 79.0], ["M9", 78.2, 71.0], ["M9", 78.2, 75.0], ["M9", 78.2, 79.0], ["M9", 71.8, 121.0], ["M9", 71.8, 125.0], ["M9", 71.8, 129.0], ["M9", 78.2, 121.0], ["M9", 78.2, 125.0], ["M9", 78.2, 129.0], ["M9", 71.8, 171.0], ["M9", 71.8, 175.0], ["M9", 71.8, 179.0], ["M9", 78.2, 171.0], ["M9", 78.2, 175.0], ["M9", 78.2, 179.0], ["M9", 71.8, 221.0], ["M9", 71.8, 225.0], ["M9", 71.8, 229.0], ["M9", 78.2, 221.0], ["M9", 78.2, 225.0], ["M9", 78.2, 229.0], ["M9", 71.8, 271.0], ["M9", 71.8, 275.0], ["M9", 71.8, 279.0], ["M9", 78.2, 271.0], ["M9", 78.2, 275.0], ["M9", 78.2, 279.0], ["M9", 71.8, 321.0], ["M9", 71.8, 325.0], ["M9", 71.8, 329.0], ["M9", 78.2, 321.0], ["M9", 78.2, 325.0], ["M9", 78.2, 329.0], ["M9", 71.8, 371.0], ["M9", 71.8, 375.0], ["M9", 71.8, 379.0], ["M9", 78.2, 371.0], ["M9", 78.2, 375.0], ["M9", 78.2, 379.0], ["M9", 71.8, 421.0], ["M9", 71.8, 425.0], ["M9", 71.8, 429.0], ["M9", 78.2, 421.0], ["M9", 78.2, 425.0], ["M9", 78.2, 429.0], ["M9", 71.8, 471.0], ["M9", 71.8, 475.0], ["M9", 71.8, 479.0], ["M9", 78.2, 471.0], ["M9", 78.2, 475.0], ["M9", 78.2, 479.0], ["M9", 71.8, 521.0], ["M9", 71.8, 525.0], ["M9", 71.8, 529.0], ["M9", 78.2, 521.0], ["M9", 78.2, 525.0], ["M9", 78.2, 529.0], ["M9", 121.8, 21.0], ["M9", 121.8, 25.0], ["M9", 121.8, 29.0], ["M9", 128.2, 21.0], ["M9", 128.2, 25.0], ["M9", 128.2, 29.0], ["M9", 121.8, 71.0], ["M9", 121.8, 75.0], ["M9", 121.8, 79.0], ["M9", 128.2, 71.0], ["M9", 128.2, 75.0], ["M9", 128.2, 79.0], ["M9", 121.8, 121.0], ["M9", 121.8, 125.0], ["M9", 121.8, 129.0], ["M9", 128.2, 121.0], ["M9", 128.2, 125.0], ["M9", 128.2, 129.0], ["M9", 121.8, 171.0], ["M9", 121.8, 175.0], ["M9", 121.8, 179.0], ["M9", 128.2, 171.0], ["M9", 128.2, 175.0], ["M9", 128.2, 179.0], ["M9", 121.8, 221.0], ["M9", 121.8, 225.0], ["M9", 121.8, 229.0], ["M9", 128.2, 221.0], ["M9", 128.2, 225.0], ["M9", 128.2, 229.0], ["M9", 121.8, 271.0], ["M9", 121.8, 275.0], ["M9", 121.8, 279.0], ["M9", 128.2, 271.0], ["M9", 128.2, 275.0], ["M9", 128.2, 279.0], ["M9", 121.8, 321.0], ["M9", 121.8, 325.0], ["M9", 121.8, 329.0], ["M9", 128.2, 321.0], ["M9", 128.2, 325.0], ["M9", 128.2, 329.0], ["M9", 121.8, 371.0], ["M9", 121.8, 375.0], ["M9", 121.8, 379.0], ["M9", 128.2, 371.0], ["M9", 128.2, 375.0], ["M9", 128.2, 379.0], ["M9", 121.8, 421.0], ["M9", 121.8, 425.0], ["M9", 121.8, 429.0], ["M9", 128.2, 421.0], ["M9", 128.2, 425.0], ["M9", 128.2, 429.0], ["M9", 121.8, 471.0], ["M9", 121.8, 475.0], ["M9", 121.8, 479.0], ["M9", 128.2, 471.0], ["M9", 128.2, 475.0], ["M9", 128.2, 479.0], ["M9", 121.8, 521.0], ["M9", 121.8, 525.0], ["M9", 121.8, 529.0], ["M9", 128.2, 521.0], ["M9", 128.2, 525.0], ["M9", 128.2, 529.0], ["M9", 171.8, 21.0], ["M9", 171.8, 25.0], ["M9", 171.8, 29.0], ["M9", 178.2, 21.0], ["M9", 178.2, 25.0], ["M9", 178.2, 29.0], ["M9", 171.8, 71.0], ["M9", 171.8, 75.0], ["M9", 171.8, 79.0], ["M9", 178.2, 71.0], ["M9", 178.2, 75.0], ["M9", 178.2, 79.0], ["M9", 171.8, 121.0], ["M9", 171.8, 125.0], ["M9", 171.8, 129.0], ["M9", 178.2, 121.0], ["M9", 178.2, 125.0], ["M9", 178.2, 129.0], ["M9", 171.8, 171.0], ["M9", 171.8, 175.0], ["M9", 171.8, 179.0], ["M9", 178.2, 171.0], ["M9", 178.2, 175.0], ["M9", 178.2, 179.0], ["M9", 171.8, 221.0], ["M9", 171.8, 225.0], ["M9", 171.8, 229.0], ["M9", 178.2, 221.0], ["M9", 178.2, 225.0], ["M9", 178.2, 229.0], ["M9", 171.8, 271.0], ["M9", 171.8, 275.0], ["M9", 171.8, 279.0], ["M9", 178.2, 271.0], ["M9", 178.2, 275.0], ["M9", 178.2, 279.0], ["M9", 171.8, 321.0], ["M9", 171.8, 325.0], ["M9", 171.8, 329.0], ["M9", 178.2, 321.0], ["M9", 178.2, 325.0], ["M9", 178.2, 329.0], ["M9", 171.8, 371.0], ["M9", 171.8, 375.0], ["M9", 171.8, 379.0], ["M9", 178.2, 371.0], ["M9", 178.2, 375.0], ["M9", 178.2, 379.0], ["M9", 171.8, 421.0], ["M9", 171.8, 425.0], ["M9", 171.8, 429.0], ["M9", 178.2, 421.0], ["M9", 178.2, 425.0], ["M9", 178.2, 429.0], ["M9", 171.8, 471.0], ["M9", 171.8, 475.0], ["M9", 171.8, 479.0], ["M9", 178.2, 471.0], ["M9", 178.2, 475.0], ["M9", 178.2, 479.0], ["M9", 171.8, 521.0], ["M9", 171.8, 525.0], ["M9", 171.8, 529.0], ["M9", 178.2, 521.0], ["M9", 178.2, 525.0], ["M9", 178.2, 529.0], ["M9", 221.8, 21.0], ["M9", 221.8, 25.0], ["M9", 221.8, 29.0], ["M9", 228.2, 21.0], ["M9", 228.2, 25.0], ["M9", 228.2, 29.0], ["M9", 221.8, 71.0], ["M9", 221.8, 75.0], ["M9", 221.8, 79.0], ["M9", 228.2, 71.0], ["M9", 228.2, 75.0], ["M9", 228.2, 79.0], ["M9", 221.8, 121.0], ["M9", 221.8, 125.0], ["M9", 221.8, 129.0], ["M9", 228.2, 121.0], ["M9", 228.2, 125.0], ["M9", 228.2, 129.0], ["M9", 221.8, 171.0], ["M9", 221.8, 175.0], ["M9", 221.8, 179.0], ["M9", 228.2, 171.0], ["M9", 228.2, 175.0], ["M9", 228.2, 179.0], ["M9", 221.8, 221.0], ["M9", 221.8, 225.0], ["M9", 221.8, 229.0], ["M9", 228.2, 221.0], ["M9", 228.2, 225.0], ["M9", 228.2, 229.0], ["M9", 221.8, 271.0], ["M9", 221.8, 275.0], ["M9", 221.8, 279.0], ["M9", 228.2, 271.0], ["M9", 228.2, 275.0], ["M9", 228.2, 279.0], ["M9", 221.8, 321.0], ["M9", 221.8, 325.0], ["M9", 221.8, 329.0], ["M9", 228.2, 321.0], ["M9", 228.2, 325.0], ["M9", 228.2, 329.0], ["M9", 221.8, 371.0], ["M9", 221.8, 375.0], ["M9", 221.8, 379.0], ["M9", 228.2, 371.0], ["M9", 228.2, 375.0], ["M9", 228.2, 379.0], ["M9", 221.8, 421.0], ["M9", 221.8, 425.0], ["M9", 221.8, 429.0], ["M9", 228.2, 421.0], ["M9", 228.2, 425.0], ["M9", 228.2, 429.0], ["M9", 221.8, 471.0], ["M9", 221.8, 475.0], ["M9", 221.8, 479.0], ["M9", 228.2, 471.0], ["M9", 228.2, 475.0], ["M9", 228.2, 479.0], ["M9", 221.8, 521.0], ["M9", 221.8, 525.0], ["M9", 221.8, 529.0], ["M9", 228.2, 521.0], ["M9", 228.2, 525.0], ["M9", 228.2, 529.0], ["M9", 271.8, 21.0], ["M9", 271.8, 25.0], ["M9", 271.8, 29.0], ["M9", 278.2, 21.0], ["M9", 278.2, 25.0], ["M9", 278.2, 29.0], ["M9", 271.8, 71.0], ["M9", 271.8, 75.0], ["M9", 271.8, 79.0], ["M9", 278.2, 71.0], ["M9", 278.2, 75.0], ["M9", 278.2, 79.0], ["M9", 271.8, 121.0], ["M9", 271.8, 125.0], ["M9", 271.8, 129.0], ["M9", 278.2, 121.0], ["M9", 278.2, 125.0], ["M9", 278.2, 129.0], ["M9", 271.8, 171.0], ["M9", 271.8, 175.0], ["M9", 271.8, 179.0], ["M9", 278.2, 171.0], ["M9", 278.2, 175.0], ["M9", 278.2, 179.0], ["M9", 271.8, 221.0], ["M9", 271.8, 225.0], ["M9", 271.8, 229.0], ["M9", 278.2, 221.0], ["M9", 278.2, 225.0], ["M9", 278.2, 229.0], ["M9", 271.8, 271.0], ["M9", 271.8, 275.0], ["M9", 271.8, 279.0], ["M9", 278.2, 271.0], ["M9", 278.2, 275.0], ["M9", 278.2, 279.0], ["M9", 271.8, 321.0], ["M9", 271.8, 325.0], ["M9", 271.8, 329.0], ["M9", 278.2, 321.0], ["M9", 278.2, 325.0], ["M9", 278.2, 329.0], ["M9", 271.8, 371.0], ["M9", 271.8, 375.0], ["M9", 271.8, 379.0], ["M9", 278.2, 371.0], ["M9", 278.2, 375.0], ["M9", 278.2, 379.0], ["M9", 271.8, 421.0], ["M9", 271.8, 425.0], ["M9", 271.8, 429.0], ["M9", 278.2, 421.0], ["M9", 278.2, 425.0], ["M9", 278.2, 429.0], ["M9", 271.8, 471.0], ["M9", 271.8, 475.0], ["M9", 271.8, 479.0], ["M9", 278.2, 471.0], ["M9", 278.2, 475.0], ["M9", 278.2, 479.0], ["M9", 271.8, 521.0], ["M9", 271.8, 525.0], ["M9", 271.8, 529.0], ["M9", 278.2, 521.0], ["M9", 278.2, 525.0], ["M9", 278.2, 529.0], ["M9", 321.8, 21.0], ["M9", 321.8, 25.0], ["M9", 321.8, 29.0], ["M9", 328.2, 21.0], ["M9", 328.2, 25.0], ["M9", 328.2, 29.0], ["M9", 321.8, 71.0], ["M9", 321.8, 75.0], ["M9", 321.8, 79.0], ["M9", 328.2, 71.0], ["M9", 328.2, 75.0], ["M9", 328.2, 79.0], ["M9", 321.8, 121.0], ["M9", 321.8, 125.0], ["M9", 321.8, 129.0], ["M9", 328.2, 121.0], ["M9", 328.2, 125.0], ["M9", 328.2, 129.0], ["M9", 321.8, 171.0], ["M9", 321.8, 175.0], ["M9", 321.8, 179.0], ["M9", 328.2, 171.0], ["M9", 328.2, 175.0], ["M9", 328.2, 179.0], ["M9", 321.8, 221.0], ["M9", 321.8, 225.0], ["M9", 321.8, 229.0], ["M9", 328.2, 221.0], ["M9", 328.2, 225.0], ["M9", 328.2, 229.0], ["M9", 321.8, 271.0], ["M9", 321.8, 275.0], ["M9", 321.8, 279.0], ["M9", 328.2, 271.0], ["M9", 328.2, 275.0], ["M9", 328.2, 279.0], ["M9", 321.8, 321.0], ["M9", 321.8, 325.0], ["M9", 321.8, 329.0], ["M9", 328.2, 321.0], ["M9", 328.2, 325.0], ["M9", 328.2, 329.0], ["M9", 321.8, 371.0], ["M9", 321.8, 375.0], ["M9", 321.8, 379.0], ["M9", 328.2, 371.0], ["M9", 328.2, 375.0], ["M9", 328.2, 379.0], ["M9", 321.8, 421.0], ["M9", 321.8, 425.0], ["M9", 321.8, 429.0], ["M9", 328.2, 421.0], ["M9", 328.2, 425.0], ["M9", 328.2, 429.0], ["M9", 321.8, 471.0], ["M9", 321.8, 475.0], ["M9", 321.8, 479.0], ["M9", 328.2, 471.0], ["M9", 328.2, 475.0], ["M9", 328.2, 479.0], ["M9", 321.8, 521.0], ["M9", 321.8, 525.0], ["M9", 321.8, 529.0], ["M9", 328.2, 521.0], ["M9", 328.2, 525.0], ["M9", 328.2, 529.0], ["M9", 371.8, 21.0], ["M9", 371.8, 25.0], ["M9", 371.8, 29.0], ["M9", 378.2, 21.0], ["M9", 378.2, 25.0], ["M9", 378.2, 29.0], ["M9", 371.8, 71.0], ["M9", 371.8, 75.0], ["M9", 371.8, 79.0], ["M9", 378.2, 71.0], ["M9", 378.2, 75.0], ["M9", 378.2, 79.0], ["M9", 371.8, 121.0], ["M9", 371.8, 125.0], ["M9", 371.8, 129.0], ["M9", 378.2, 121.0], ["M9", 378.2, 125.0], ["M9", 378.2, 129.0], ["M9", 371.8, 171.0], ["M9", 371.8, 175.0], ["M9", 371.8, 179.0], ["M9", 378.2, 171.0], ["M9", 378.2, 175.0], ["M9", 378.2, 179.0], ["M9", 371.8, 221.0], ["M9", 371.8, 225.0], ["M9", 371.8, 229.0], ["M9", 378.2, 221.0], ["M9", 378.2, 225.0], ["M9", 378.2, 229.0], ["M9", 371.8, 271.0], ["M9", 371.8, 275.0], ["M9", 371.8, 279.0], ["M9", 378.2, 271.0], ["M9", 378.2, 275.0], ["M9", 378.2, 279.0], ["M9", 371.8, 321.0], ["M9", 371.8, 325.0], ["M9", 371.8, 329.0], ["M9", 378.2, 321.0], ["M9", 378.2, 325.0], ["M9", 378.2, 329.0], ["M9", 371.8, 371.0], ["M9", 371.8, 375.0], ["M9", 371.8, 379.0], ["M9", 378.2, 371.0], ["M9", 378.2, 375.0], ["M9", 378.2, 379.0], ["M9", 371.8, 421.0], ["M9", 371.8, 425.0], ["M9", 371.8, 429.0], ["M9", 378.2, 421.0], ["M9", 378.2, 425.0], ["M9", 378.2, 429.0], ["M9", 371.8, 471.0], ["M9", 371.8, 475.0], ["M9", 371.8, 479.0], ["M9", 378.2, 471.0], ["M9", 378.2, 475.0], ["M9", 378.2, 479.0], ["M9", 371.8, 521.0], ["M9", 371.8, 525.0], ["M9", 371.8, 529.0], ["M9", 378.2, 521.0], ["M9", 378.2, 525.0], ["M9", 378.2, 529.0]]
sources.VSS = [["M9", 46.8, 21.0], ["M9", 46.8, 25.0], ["M9", 46.8, 29.0], ["M9", 53.2, 21.0], ["M9", 53.2, 25.0], ["M9", 53.2, 29.0], ["M9", 46.8, 71.0], ["M9", 46.8, 75.0], ["M9", 46.8, 79.0], ["M9", 53.2, 71.0], ["M9", 53.2, 75.0], ["M9", 53.2, 79.0], ["M9", 46.8, 121.0], ["M9", 46.8, 125.0], ["M9", 46.8, 129.0], ["M9", 53.2, 121.0], ["M9", 53.2, 125.0], ["M9", 53.2, 129.0], ["M9", 46.8, 171.0], ["M9", 46.8, 175.0], ["M9", 46.8, 179.0], ["M9", 53.2, 171.0], ["M9", 53.2, 175.0], ["M9", 53.2, 179.0], ["M9", 46.8, 221.0], ["M9", 46.8, 225.0], ["M9", 46.8, 229.0], ["M9", 53.2, 221.0], ["M9", 53.2, 225.0], ["M9", 53.2, 229.0], ["M9", 46.8, 271.0], ["M9", 46.8, 275.0], ["M9", 46.8, 279.0], ["M9", 53.2, 271.0], ["M9", 53.2, 275.0], ["M9", 53.2, 279.0], ["M9", 46.8, 321.0], ["M9", 46.8, 325.0], ["M9", 46.8, 329.0], ["M9", 53.2, 321.0], ["M9", 53.2, 325.0], ["M9", 53.2, 329.0], ["M9", 46.8, 371.0], ["M9", 46.8, 375.0], ["M9", 46.8, 379.0], ["M9", 53.2, 371.0], ["M9", 53.2, 375.0], ["M9", 53.2, 379.0], ["M9", 46.8, 421.0], ["M9", 46.8, 425.0], ["M9", 46.8, 429.0], ["M9", 53.2, 421.0], ["M9", 53.2, 425.0], ["M9", 53.2, 429.0], ["M9", 46.8, 471.0], ["M9", 46.8, 475.0], ["M9", 46.8, 479.0], ["M9", 53.2, 471.0], ["M9", 53.2, 475.0], ["M9", 53.2, 479.0], ["M9", 46.8, 521.0], ["M9", 46.8, 525.0], ["M9", 46.8, 529.0], ["M9", 53.2, 521.0], ["M9", 53.2, 525.0], ["M9", 53.2, 529.0], ["M9", 96.8, 21.0], ["M9", 96.8, 25.0], ["M9", 96.8, 29.0], ["M9", 103.2, 21.0], ["M9", 103.2, 25.0], ["M9", 103.2, 29.0], ["M9", 96.8, 71.0], ["M9", 96.8, 75.0], ["M9", 96.8, 79.0], ["M9", 103.2, 71.0], ["M9", 103.2, 75.0], ["M9", 103.2, 79.0], ["M9", 96.8, 121.0], ["M9", 96.8, 125.0], ["M9", 96.8, 129.0], ["M9", 103.2, 121.0], ["M9", 103.2, 125.0], ["M9", 103.2, 129.0], ["M9", 96.8, 171.0], ["M9", 96.8, 175.0], ["M9", 96.8, 179.0], ["M9", 103.2, 171.0], ["M9", 103.2, 175.0], ["M9", 103.2, 179.0], ["M9", 96.8, 221.0], ["M9", 96.8, 225.0], ["M9", 96.8, 229.0], ["M9", 103.2, 221.0], ["M9", 103.2, 225.0], ["M9", 103.2, 229.0], ["M9", 96.8, 271.0], ["M9", 96.8, 275.0], ["M9", 96.8, 279.0], ["M9", 103.2, 271.0], ["M9", 103.2, 275.0], ["M9", 103.2, 279.0], ["M9", 96.8, 321.0], ["M9", 96.8, 325.0], ["M9", 96.8, 329.0], ["M9", 103.2, 321.0], ["M9", 103.2, 325.0], ["M9", 103.2, 329.0], ["M9", 96.8, 371.0], ["M9", 96.8, 375.0], ["M9", 96.8, 379.0], ["M9", 103.2, 371.0], ["M9", 103.2, 375.0], ["M9", 103.2, 379.0], ["M9", 96.8, 421.0], ["M9", 96.8, 425.0], ["M9", 96.8, 429.0], ["M9", 103.2, 421.0], ["M9", 103.2, 425.0], ["M9", 103.2, 429.0], ["M9", 96.8, 471.0], ["M9", 96.8, 475.0], ["M9", 96.8, 479.0], ["M9", 103.2, 471.0], ["M9", 103.2, 475.0], ["M9", 103.2, 479.0], ["M9", 96.8, 521.0], ["M9", 96.8, 525.0], ["M9", 96.8, 529.0], ["M9", 103.2, 521.0], ["M9", 103.2, 525.0], ["M9", 103.2, 529.0], ["M9", 146.8, 21.0], ["M9", 146.8, 25.0], ["M9", 146.8, 29.0], ["M9", 153.2, 21.0], ["M9", 153.2, 25.0], ["M9", 153.2, 29.0], ["M9", 146.8, 71.0], ["M9", 146.8, 75.0], ["M9", 146.8, 79.0], ["M9", 153.2, 71.0], ["M9", 153.2, 75.0], ["M9", 153.2, 79.0], ["M9", 146.8, 121.0], ["M9", 146.8, 125.0], ["M9", 146.8, 129.0], ["M9", 153.2, 121.0], ["M9", 153.2, 125.0], ["M9", 153.2, 129.0], ["M9", 146.8, 171.0], ["M9", 146.8, 175.0], ["M9", 146.8, 179.0], ["M9", 153.2, 171.0], ["M9", 153.2, 175.0], ["M9", 153.2, 179.0], ["M9", 146.8, 221.0], ["M9", 146.8, 225.0], ["M9", 146.8, 229.0], ["M9", 153.2, 221.0], ["M9", 153.2, 225.0], ["M9", 153.2, 229.0], ["M9", 146.8, 271.0], ["M9", 146.8, 275.0], ["M9", 146.8, 279.0], ["M9", 153.2, 271.0], ["M9", 153.2, 275.0], ["M9", 153.2, 279.0], ["M9", 146.8, 321.0], ["M9", 146.8, 325.0], ["M9", 146.8, 329.0], ["M9", 153.2, 321.0], ["M9", 153.2, 325.0], ["M9", 153.2, 329.0], ["M9", 146.8, 371.0], ["M9", 146.8, 375.0], ["M9", 146.8, 379.0], ["M9", 153.2, 371.0], ["M9", 153.2, 375.0], ["M9", 153.2, 379.0], ["M9", 146.8, 421.0], ["M9", 146.8, 425.0], ["M9", 146.8, 429.0], ["M9", 153.2, 421.0], ["M9", 153.2, 425.0], ["M9", 153.2, 429.0], ["M9", 146.8, 471.0], ["M9", 146.8, 475.0], ["M9", 146.8, 479.0], ["M9", 153.2, 471.0], ["M9", 153.2, 475.0], ["M9", 153.2, 479.0], ["M9", 146.8, 521.0], ["M9", 146.8, 525.0], ["M9", 146.8, 529.0], ["M9", 153.2, 521.0], ["M9", 153.2, 525.0], ["M9", 153.2, 529.0], ["M9", 196.8, 21.0], ["M9", 196.8, 25.0], ["M9", 196.8, 29.0], ["M9", 203.2, 21.0], ["M9", 203.2, 25.0], ["M9", 203.2, 29.0], ["M9", 196.8, 71.0], ["M9", 196.8, 75.0], ["M9", 196.8, 79.0], ["M9", 203.2, 71.0], ["M9", 203.2, 75.0], ["M9", 203.2, 79.0], ["M9", 196.8, 121.0], ["M9", 196.8, 125.0], ["M9", 196.8, 129.0], ["M9", 203.2, 121.0], ["M9", 203.2, 125.0], ["M9", 203.2, 129.0], ["M9", 196.8, 171.0], ["M9", 196.8, 175.0], ["M9", 196.8, 179.0], ["M9", 203.2, 171.0], ["M9", 203.2, 175.0], ["M9", 203.2, 179.0], ["M9", 196.8, 221.0], ["M9", 196.8, 225.0], ["M9", 196.8, 229.0], ["M9", 203.2, 221.0], ["M9", 203.2, 225.0], ["M9", 203.2, 229.0], ["M9", 196.8, 271.0], ["M9", 196.8, 275.0], ["M9", 196.8, 279.0], ["M9", 203.2, 271.0], ["M9", 203.2, 275.0], ["M9", 203.2, 279.0], ["M9", 196.8, 321.0], ["M9", 196.8, 325.0], ["M9", 196.8, 329.0], ["M9", 203.2, 321.0], ["M9", 203.2, 325.0], ["M9", 203.2, 329.0], ["M9", 196.8, 371.0], ["M9", 196.8, 375.0], ["M9", 196.8, 379.0], ["M9", 203.2, 371.0], ["M9", 203.2, 375.0], ["M9", 203.2, 379.0], ["M9", 196.8, 421.0], ["M9", 196.8, 425.0], ["M9", 196.8, 429.0], ["M9", 203.2, 421.0], ["M9", 203.2, 425.0], ["M9", 203.2, 429.0], ["M9", 196.8, 471.0], ["M9", 196.8, 475.0], ["M9", 196.8, 479.0], ["M9", 203.2, 471.0], ["M9", 203.2, 475.0], ["M9", 203.2, 479.0], ["M9", 196.8, 521.0], ["M9", 196.8, 525.0], ["M9", 196.8, 529.0], ["M9", 203.2, 521.0], ["M9", 203.2, 525.0], ["M9", 203.2, 529.0], ["M9", 246.8, 21.0], ["M9", 246.8, 25.0], ["M9", 246.8, 29.0], ["M9", 253.2, 21.0], ["M9", 253.2, 25.0], ["M9", 253.2, 29.0], ["M9", 246.8, 71.0], ["M9", 246.8, 75.0], ["M9", 246.8, 79.0], ["M9", 253.2, 71.0], ["M9", 253.2, 75.0], ["M9", 253.2, 79.0], ["M9", 246.8, 121.0], ["M9", 246.8, 125.0], ["M9", 246.8, 129.0], ["M9", 253.2, 121.0], ["M9", 253.2, 125.0], ["M9", 253.2, 129.0], ["M9", 246.8, 171.0], ["M9", 246.8, 175.0], ["M9", 246.8, 179.0], ["M9", 253.2, 171.0], ["M9", 253.2, 175.0], ["M9", 253.2, 179.0], ["M9", 246.8, 221.0], ["M9", 246.8, 225.0], ["M9", 246.8, 229.0], ["M9", 253.2, 221.0], ["M9", 253.2, 225.0], ["M9", 253.2, 229.0], ["M9", 246.8, 271.0], ["M9", 246.8, 275.0], ["M9", 246.8, 279.0], ["M9", 253.2, 271.0], ["M9", 253.2, 275.0], ["M9", 253.2, 279.0], ["M9", 246.8, 321.0], ["M9", 246.8, 325.0], ["M9", 246.8, 329.0], ["M9", 253.2, 321.0], ["M9", 253.2, 325.0], ["M9", 253.2, 329.0], ["M9", 246.8, 371.0], ["M9", 246.8, 375.0], ["M9", 246.8, 379.0], ["M9", 253.2, 371.0], ["M9", 253.2, 375.0], ["M9", 253.2, 379.0], ["M9", 246.8, 421.0], ["M9", 246.8, 425.0], ["M9", 246.8, 429.0], ["M9", 253.2, 421.0], ["M9", 253.2, 425.0], ["M9", 253.2, 429.0], ["M9", 246.8, 471.0], ["M9", 246.8, 475.0], ["M9", 246.8, 479.0], ["M9", 253.2, 471.0], ["M9", 253.2, 475.0], ["M9", 253.2, 479.0], ["M9", 246.8, 521.0], ["M9", 246.8, 525.0], ["M9", 246.8, 529.0], ["M9", 253.2, 521.0], ["M9", 253.2, 525.0], ["M9", 253.2, 529.0], ["M9", 296.8, 21.0], ["M9", 296.8, 25.0], ["M9", 296.8, 29.0], ["M9", 303.2, 21.0], ["M9", 303.2, 25.0], ["M9", 303.2, 29.0], ["M9", 296.8, 71.0], ["M9", 296.8, 75.0], ["M9", 296.8, 79.0], ["M9", 303.2, 71.0], ["M9", 303.2, 75.0], ["M9", 303.2, 79.0], ["M9", 296.8, 121.0], ["M9", 296.8, 125.0], ["M9", 296.8, 129.0], ["M9", 303.2, 121.0], ["M9", 303.2, 125.0], ["M9", 303.2, 129.0], ["M9", 296.8, 171.0], ["M9", 296.8, 175.0], ["M9", 296.8, 179.0], ["M9", 303.2, 171.0], ["M9", 303.2, 175.0], ["M9", 303.2, 179.0], ["M9", 296.8, 221.0], ["M9", 296.8, 225.0], ["M9", 296.8, 229.0], ["M9", 303.2, 221.0], ["M9", 303.2, 225.0], ["M9", 303.2, 229.0], ["M9", 296.8, 271.0], ["M9", 296.8, 275.0], ["M9", 296.8, 279.0], ["M9", 303.2, 271.0], ["M9", 303.2, 275.0], ["M9", 303.2, 279.0], ["M9", 296.8, 321.0], ["M9", 296.8, 325.0], ["M9", 296.8, 329.0], ["M9", 303.2, 321.0], ["M9", 303.2, 325.0], ["M9", 303.2, 329.0], ["M9", 296.8, 371.0], ["M9", 296.8, 375.0], ["M9", 296.8, 379.0], ["M9", 303.2, 371.0], ["M9", 303.2, 375.0], ["M9", 303.2, 379.0], ["M9", 296.8, 421.0], ["M9", 296.8, 425.0], ["M9", 296.8, 429.0], ["M9", 303.2, 421.0], ["M9", 303.2, 425.0], ["M9", 303.2, 429.0], ["M9", 296.8, 471.0], ["M9", 296.8, 475.0], ["M9", 296.8, 479.0], ["M9", 303.2, 471.0], ["M9", 303.2, 475.0], ["M9", 303.2, 479.0], ["M9", 296.8, 521.0], ["M9", 296.8, 525.0], ["M9", 296.8, 529.0], ["M9", 303.2, 521.0], ["M9", 303.2, 525.0], ["M9", 303.2, 529.0], ["M9", 346.8, 21.0], ["M9", 346.8, 25.0], ["M9", 346.8, 29.0], ["M9", 353.2, 21.0], ["M9", 353.2, 25.0], ["M9", 353.2, 29.0], ["M9", 346.8, 71.0], ["M9", 346.8, 75.0], ["M9", 346.8, 79.0], ["M9", 353.2, 71.0], ["M9", 353.2, 75.0], ["M9", 353.2, 79.0], ["M9", 346.8, 121.0], ["M9", 346.8, 125.0], ["M9", 346.8, 129.0], ["M9", 353.2, 121.0], ["M9", 353.2, 125.0], ["M9", 353.2, 129.0], ["M9", 346.8, 171.0], ["M9", 346.8, 175.0], ["M9", 346.8, 179.0], ["M9", 353.2, 171.0], ["M9", 353.2, 175.0], ["M9", 353.2, 179.0], ["M9", 346.8, 221.0], ["M9", 346.8, 225.0], ["M9", 346.8, 229.0], ["M9", 353.2, 221.0], ["M9", 353.2, 225.0], ["M9", 353.2, 229.0], ["M9", 346.8, 271.0], ["M9", 346.8, 275.0], ["M9", 346.8, 279.0], ["M9", 353.2, 271.0], ["M9", 353.2, 275.0], ["M9", 353.2, 279.0], ["M9", 346.8, 321.0], ["M9", 346.8, 325.0], ["M9", 346.8, 329.0], ["M9", 353.2, 321.0], ["M9", 353.2, 325.0], ["M9", 353.2, 329.0], ["M9", 346.8, 371.0], ["M9", 346.8, 375.0], ["M9", 346.8, 379.0], ["M9", 353.2, 371.0], ["M9", 353.2, 375.0], ["M9", 353.2, 379.0], ["M9", 346.8, 421.0], ["M9", 346.8, 425.0], ["M9", 346.8, 429.0], ["M9", 353.2, 421.0], ["M9", 353.2, 425.0], ["M9", 353.2, 429.0], ["M9", 346.8, 471.0], ["M9", 346.8, 475.0], ["M9", 346.8, 479.0], ["M9", 353.2, 471.0], ["M9", 353.2, 475.0], ["M9", 353.2, 479.0], ["M9", 346.8, 521.0], ["M9", 346.8, 525.0], ["M9", 346.8, 529.0], ["M9", 353.2, 521.0], ["M9", 353.2, 525.0], ["M9", 353.2, 529.0]]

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
