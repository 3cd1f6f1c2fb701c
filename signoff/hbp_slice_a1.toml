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
reason = "A1 rewires spare cells placed in A0 and routes again only the nets it changes: the new nets (a1_*), the spare clusters' tie and scan nets (spare_*) and the crossbar's drop nets and the register block's clear, read select and low read data nets, whose V1 cuts on M1 pins change while M1 itself stays as in A0; any other net that the router moves gets its A0 wiring back"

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

# Bump feed points, as the slice's power grid script (flow/hbp_slice/pdn.tcl)
# writes them for this outline. Bump columns stand 50 um apart, one on the
# lanes' centre line, and VDD and VSS bumps take turns 25 um apart up each
# column. Each pad feeds its own rail's M9 straps under it at three heights.
[power]
sources.VDD = [["M9", 11.032, 21.0], ["M9", 11.032, 25.0], ["M9", 11.032, 29.0], ["M9", 19.232, 21.0], ["M9", 19.232, 25.0], ["M9", 19.232, 29.0], ["M9", 11.032, 71.0], ["M9", 11.032, 75.0], ["M9", 11.032, 79.0], ["M9", 19.232, 71.0], ["M9", 19.232, 75.0], ["M9", 19.232, 79.0], ["M9", 11.032, 121.0], ["M9", 11.032, 125.0], ["M9", 11.032, 129.0], ["M9", 19.232, 121.0], ["M9", 19.232, 125.0], ["M9", 19.232, 129.0], ["M9", 11.032, 171.0], ["M9", 11.032, 175.0], ["M9", 11.032, 179.0], ["M9", 19.232, 171.0], ["M9", 19.232, 175.0], ["M9", 19.232, 179.0], ["M9", 11.032, 221.0], ["M9", 11.032, 225.0], ["M9", 11.032, 229.0], ["M9", 19.232, 221.0], ["M9", 19.232, 225.0], ["M9", 19.232, 229.0], ["M9", 11.032, 271.0], ["M9", 11.032, 275.0], ["M9", 11.032, 279.0], ["M9", 19.232, 271.0], ["M9", 19.232, 275.0], ["M9", 19.232, 279.0], ["M9", 11.032, 321.0], ["M9", 11.032, 325.0], ["M9", 11.032, 329.0], ["M9", 19.232, 321.0], ["M9", 19.232, 325.0], ["M9", 19.232, 329.0], ["M9", 11.032, 371.0], ["M9", 11.032, 375.0], ["M9", 11.032, 379.0], ["M9", 19.232, 371.0], ["M9", 19.232, 375.0], ["M9", 19.232, 379.0], ["M9", 11.032, 421.0], ["M9", 11.032, 425.0], ["M9", 11.032, 429.0], ["M9", 19.232, 421.0], ["M9", 19.232, 425.0], ["M9", 19.232, 429.0], ["M9", 11.032, 471.0], ["M9", 11.032, 475.0], ["M9", 11.032, 479.0], ["M9", 19.232, 471.0], ["M9", 19.232, 475.0], ["M9", 19.232, 479.0], ["M9", 11.032, 521.0], ["M9", 11.032, 525.0], ["M9", 11.032, 529.0], ["M9", 19.232, 521.0], ["M9", 19.232, 525.0], ["M9", 19.232, 529.0], ["M9", 61.032, 21.0], ["M9", 61.032, 25.0], ["M9", 61.032, 29.0], ["M9", 69.232, 21.0], ["M9", 69.232, 25.0], ["M9", 69.232, 29.0], ["M9", 61.032, 71.0], ["M9", 61.032, 75.0], ["M9", 61.032, 79.0], ["M9", 69.232, 71.0], ["M9", 69.232, 75.0], ["M9", 69.232, 79.0], ["M9", 61.032, 121.0], ["M9", 61.032, 125.0], ["M9", 61.032, 129.0], ["M9", 69.232, 121.0], ["M9", 69.232, 125.0], ["M9", 69.232, 129.0], ["M9", 61.032, 171.0], ["M9", 61.032, 175.0], ["M9", 61.032, 179.0], ["M9", 69.232, 171.0], ["M9", 69.232, 175.0], ["M9", 69.232, 179.0], ["M9", 61.032, 221.0], ["M9", 61.032, 225.0], ["M9", 61.032, 229.0], ["M9", 69.232, 221.0], ["M9", 69.232, 225.0], ["M9", 69.232, 229.0], ["M9", 61.032, 271.0], ["M9", 61.032, 275.0], ["M9", 61.032, 279.0], ["M9", 69.232, 271.0], ["M9", 69.232, 275.0], ["M9", 69.232, 279.0], ["M9", 61.032, 321.0], ["M9", 61.032, 325.0], ["M9", 61.032, 329.0], ["M9", 69.232, 321.0], ["M9", 69.232, 325.0], ["M9", 69.232, 329.0], ["M9", 61.032, 371.0], ["M9", 61.032, 375.0], ["M9", 61.032, 379.0], ["M9", 69.232, 371.0], ["M9", 69.232, 375.0], ["M9", 69.232, 379.0], ["M9", 61.032, 421.0], ["M9", 61.032, 425.0], ["M9", 61.032, 429.0], ["M9", 69.232, 421.0], ["M9", 69.232, 425.0], ["M9", 69.232, 429.0], ["M9", 61.032, 471.0], ["M9", 61.032, 475.0], ["M9", 61.032, 479.0], ["M9", 69.232, 471.0], ["M9", 69.232, 475.0], ["M9", 69.232, 479.0], ["M9", 61.032, 521.0], ["M9", 61.032, 525.0], ["M9", 61.032, 529.0], ["M9", 69.232, 521.0], ["M9", 69.232, 525.0], ["M9", 69.232, 529.0], ["M9", 111.032, 21.0], ["M9", 111.032, 25.0], ["M9", 111.032, 29.0], ["M9", 119.232, 21.0], ["M9", 119.232, 25.0], ["M9", 119.232, 29.0], ["M9", 111.032, 71.0], ["M9", 111.032, 75.0], ["M9", 111.032, 79.0], ["M9", 119.232, 71.0], ["M9", 119.232, 75.0], ["M9", 119.232, 79.0], ["M9", 111.032, 121.0], ["M9", 111.032, 125.0], ["M9", 111.032, 129.0], ["M9", 119.232, 121.0], ["M9", 119.232, 125.0], ["M9", 119.232, 129.0], ["M9", 111.032, 171.0], ["M9", 111.032, 175.0], ["M9", 111.032, 179.0], ["M9", 119.232, 171.0], ["M9", 119.232, 175.0], ["M9", 119.232, 179.0], ["M9", 111.032, 221.0], ["M9", 111.032, 225.0], ["M9", 111.032, 229.0], ["M9", 119.232, 221.0], ["M9", 119.232, 225.0], ["M9", 119.232, 229.0], ["M9", 111.032, 271.0], ["M9", 111.032, 275.0], ["M9", 111.032, 279.0], ["M9", 119.232, 271.0], ["M9", 119.232, 275.0], ["M9", 119.232, 279.0], ["M9", 111.032, 321.0], ["M9", 111.032, 325.0], ["M9", 111.032, 329.0], ["M9", 119.232, 321.0], ["M9", 119.232, 325.0], ["M9", 119.232, 329.0], ["M9", 111.032, 371.0], ["M9", 111.032, 375.0], ["M9", 111.032, 379.0], ["M9", 119.232, 371.0], ["M9", 119.232, 375.0], ["M9", 119.232, 379.0], ["M9", 111.032, 421.0], ["M9", 111.032, 425.0], ["M9", 111.032, 429.0], ["M9", 119.232, 421.0], ["M9", 119.232, 425.0], ["M9", 119.232, 429.0], ["M9", 111.032, 471.0], ["M9", 111.032, 475.0], ["M9", 111.032, 479.0], ["M9", 119.232, 471.0], ["M9", 119.232, 475.0], ["M9", 119.232, 479.0], ["M9", 111.032, 521.0], ["M9", 111.032, 525.0], ["M9", 111.032, 529.0], ["M9", 119.232, 521.0], ["M9", 119.232, 525.0], ["M9", 119.232, 529.0], ["M9", 161.032, 21.0], ["M9", 161.032, 25.0], ["M9", 161.032, 29.0], ["M9", 169.232, 21.0], ["M9", 169.232, 25.0], ["M9", 169.232, 29.0], ["M9", 161.032, 71.0], ["M9", 161.032, 75.0], ["M9", 161.032, 79.0], ["M9", 169.232, 71.0], ["M9", 169.232, 75.0], ["M9", 169.232, 79.0], ["M9", 161.032, 121.0], ["M9", 161.032, 125.0], ["M9", 161.032, 129.0], ["M9", 169.232, 121.0], ["M9", 169.232, 125.0], ["M9", 169.232, 129.0], ["M9", 161.032, 171.0], ["M9", 161.032, 175.0], ["M9", 161.032, 179.0], ["M9", 169.232, 171.0], ["M9", 169.232, 175.0], ["M9", 169.232, 179.0], ["M9", 161.032, 221.0], ["M9", 161.032, 225.0], ["M9", 161.032, 229.0], ["M9", 169.232, 221.0], ["M9", 169.232, 225.0], ["M9", 169.232, 229.0], ["M9", 161.032, 271.0], ["M9", 161.032, 275.0], ["M9", 161.032, 279.0], ["M9", 169.232, 271.0], ["M9", 169.232, 275.0], ["M9", 169.232, 279.0], ["M9", 161.032, 321.0], ["M9", 161.032, 325.0], ["M9", 161.032, 329.0], ["M9", 169.232, 321.0], ["M9", 169.232, 325.0], ["M9", 169.232, 329.0], ["M9", 161.032, 371.0], ["M9", 161.032, 375.0], ["M9", 161.032, 379.0], ["M9", 169.232, 371.0], ["M9", 169.232, 375.0], ["M9", 169.232, 379.0], ["M9", 161.032, 421.0], ["M9", 161.032, 425.0], ["M9", 161.032, 429.0], ["M9", 169.232, 421.0], ["M9", 169.232, 425.0], ["M9", 169.232, 429.0], ["M9", 161.032, 471.0], ["M9", 161.032, 475.0], ["M9", 161.032, 479.0], ["M9", 169.232, 471.0], ["M9", 169.232, 475.0], ["M9", 169.232, 479.0], ["M9", 161.032, 521.0], ["M9", 161.032, 525.0], ["M9", 161.032, 529.0], ["M9", 169.232, 521.0], ["M9", 169.232, 525.0], ["M9", 169.232, 529.0], ["M9", 211.032, 21.0], ["M9", 211.032, 25.0], ["M9", 211.032, 29.0], ["M9", 219.232, 21.0], ["M9", 219.232, 25.0], ["M9", 219.232, 29.0], ["M9", 211.032, 71.0], ["M9", 211.032, 75.0], ["M9", 211.032, 79.0], ["M9", 219.232, 71.0], ["M9", 219.232, 75.0], ["M9", 219.232, 79.0], ["M9", 211.032, 121.0], ["M9", 211.032, 125.0], ["M9", 211.032, 129.0], ["M9", 219.232, 121.0], ["M9", 219.232, 125.0], ["M9", 219.232, 129.0], ["M9", 211.032, 171.0], ["M9", 211.032, 175.0], ["M9", 211.032, 179.0], ["M9", 219.232, 171.0], ["M9", 219.232, 175.0], ["M9", 219.232, 179.0], ["M9", 211.032, 221.0], ["M9", 211.032, 225.0], ["M9", 211.032, 229.0], ["M9", 219.232, 221.0], ["M9", 219.232, 225.0], ["M9", 219.232, 229.0], ["M9", 211.032, 271.0], ["M9", 211.032, 275.0], ["M9", 211.032, 279.0], ["M9", 219.232, 271.0], ["M9", 219.232, 275.0], ["M9", 219.232, 279.0], ["M9", 211.032, 321.0], ["M9", 211.032, 325.0], ["M9", 211.032, 329.0], ["M9", 219.232, 321.0], ["M9", 219.232, 325.0], ["M9", 219.232, 329.0], ["M9", 211.032, 371.0], ["M9", 211.032, 375.0], ["M9", 211.032, 379.0], ["M9", 219.232, 371.0], ["M9", 219.232, 375.0], ["M9", 219.232, 379.0], ["M9", 211.032, 421.0], ["M9", 211.032, 425.0], ["M9", 211.032, 429.0], ["M9", 219.232, 421.0], ["M9", 219.232, 425.0], ["M9", 219.232, 429.0], ["M9", 211.032, 471.0], ["M9", 211.032, 475.0], ["M9", 211.032, 479.0], ["M9", 219.232, 471.0], ["M9", 219.232, 475.0], ["M9", 219.232, 479.0], ["M9", 211.032, 521.0], ["M9", 211.032, 525.0], ["M9", 211.032, 529.0], ["M9", 219.232, 521.0], ["M9", 219.232, 525.0], ["M9", 219.232, 529.0], ["M9", 261.032, 21.0], ["M9", 261.032, 25.0], ["M9", 261.032, 29.0], ["M9", 269.232, 21.0], ["M9", 269.232, 25.0], ["M9", 269.232, 29.0], ["M9", 261.032, 71.0], ["M9", 261.032, 75.0], ["M9", 261.032, 79.0], ["M9", 269.232, 71.0], ["M9", 269.232, 75.0], ["M9", 269.232, 79.0], ["M9", 261.032, 121.0], ["M9", 261.032, 125.0], ["M9", 261.032, 129.0], ["M9", 269.232, 121.0], ["M9", 269.232, 125.0], ["M9", 269.232, 129.0], ["M9", 261.032, 171.0], ["M9", 261.032, 175.0], ["M9", 261.032, 179.0], ["M9", 269.232, 171.0], ["M9", 269.232, 175.0], ["M9", 269.232, 179.0], ["M9", 261.032, 221.0], ["M9", 261.032, 225.0], ["M9", 261.032, 229.0], ["M9", 269.232, 221.0], ["M9", 269.232, 225.0], ["M9", 269.232, 229.0], ["M9", 261.032, 271.0], ["M9", 261.032, 275.0], ["M9", 261.032, 279.0], ["M9", 269.232, 271.0], ["M9", 269.232, 275.0], ["M9", 269.232, 279.0], ["M9", 261.032, 321.0], ["M9", 261.032, 325.0], ["M9", 261.032, 329.0], ["M9", 269.232, 321.0], ["M9", 269.232, 325.0], ["M9", 269.232, 329.0], ["M9", 261.032, 371.0], ["M9", 261.032, 375.0], ["M9", 261.032, 379.0], ["M9", 269.232, 371.0], ["M9", 269.232, 375.0], ["M9", 269.232, 379.0], ["M9", 261.032, 421.0], ["M9", 261.032, 425.0], ["M9", 261.032, 429.0], ["M9", 269.232, 421.0], ["M9", 269.232, 425.0], ["M9", 269.232, 429.0], ["M9", 261.032, 471.0], ["M9", 261.032, 475.0], ["M9", 261.032, 479.0], ["M9", 269.232, 471.0], ["M9", 269.232, 475.0], ["M9", 269.232, 479.0], ["M9", 261.032, 521.0], ["M9", 261.032, 525.0], ["M9", 261.032, 529.0], ["M9", 269.232, 521.0], ["M9", 269.232, 525.0], ["M9", 269.232, 529.0], ["M9", 311.032, 21.0], ["M9", 311.032, 25.0], ["M9", 311.032, 29.0], ["M9", 319.232, 21.0], ["M9", 319.232, 25.0], ["M9", 319.232, 29.0], ["M9", 311.032, 71.0], ["M9", 311.032, 75.0], ["M9", 311.032, 79.0], ["M9", 319.232, 71.0], ["M9", 319.232, 75.0], ["M9", 319.232, 79.0], ["M9", 311.032, 121.0], ["M9", 311.032, 125.0], ["M9", 311.032, 129.0], ["M9", 319.232, 121.0], ["M9", 319.232, 125.0], ["M9", 319.232, 129.0], ["M9", 311.032, 171.0], ["M9", 311.032, 175.0], ["M9", 311.032, 179.0], ["M9", 319.232, 171.0], ["M9", 319.232, 175.0], ["M9", 319.232, 179.0], ["M9", 311.032, 221.0], ["M9", 311.032, 225.0], ["M9", 311.032, 229.0], ["M9", 319.232, 221.0], ["M9", 319.232, 225.0], ["M9", 319.232, 229.0], ["M9", 311.032, 271.0], ["M9", 311.032, 275.0], ["M9", 311.032, 279.0], ["M9", 319.232, 271.0], ["M9", 319.232, 275.0], ["M9", 319.232, 279.0], ["M9", 311.032, 321.0], ["M9", 311.032, 325.0], ["M9", 311.032, 329.0], ["M9", 319.232, 321.0], ["M9", 319.232, 325.0], ["M9", 319.232, 329.0], ["M9", 311.032, 371.0], ["M9", 311.032, 375.0], ["M9", 311.032, 379.0], ["M9", 319.232, 371.0], ["M9", 319.232, 375.0], ["M9", 319.232, 379.0], ["M9", 311.032, 421.0], ["M9", 311.032, 425.0], ["M9", 311.032, 429.0], ["M9", 319.232, 421.0], ["M9", 319.232, 425.0], ["M9", 319.232, 429.0], ["M9", 311.032, 471.0], ["M9", 311.032, 475.0], ["M9", 311.032, 479.0], ["M9", 319.232, 471.0], ["M9", 319.232, 475.0], ["M9", 319.232, 479.0], ["M9", 311.032, 521.0], ["M9", 311.032, 525.0], ["M9", 311.032, 529.0], ["M9", 319.232, 521.0], ["M9", 319.232, 525.0], ["M9", 319.232, 529.0], ["M9", 361.032, 21.0], ["M9", 361.032, 25.0], ["M9", 361.032, 29.0], ["M9", 369.232, 21.0], ["M9", 369.232, 25.0], ["M9", 369.232, 29.0], ["M9", 361.032, 71.0], ["M9", 361.032, 75.0], ["M9", 361.032, 79.0], ["M9", 369.232, 71.0], ["M9", 369.232, 75.0], ["M9", 369.232, 79.0], ["M9", 361.032, 121.0], ["M9", 361.032, 125.0], ["M9", 361.032, 129.0], ["M9", 369.232, 121.0], ["M9", 369.232, 125.0], ["M9", 369.232, 129.0], ["M9", 361.032, 171.0], ["M9", 361.032, 175.0], ["M9", 361.032, 179.0], ["M9", 369.232, 171.0], ["M9", 369.232, 175.0], ["M9", 369.232, 179.0], ["M9", 361.032, 221.0], ["M9", 361.032, 225.0], ["M9", 361.032, 229.0], ["M9", 369.232, 221.0], ["M9", 369.232, 225.0], ["M9", 369.232, 229.0], ["M9", 361.032, 271.0], ["M9", 361.032, 275.0], ["M9", 361.032, 279.0], ["M9", 369.232, 271.0], ["M9", 369.232, 275.0], ["M9", 369.232, 279.0], ["M9", 361.032, 321.0], ["M9", 361.032, 325.0], ["M9", 361.032, 329.0], ["M9", 369.232, 321.0], ["M9", 369.232, 325.0], ["M9", 369.232, 329.0], ["M9", 361.032, 371.0], ["M9", 361.032, 375.0], ["M9", 361.032, 379.0], ["M9", 369.232, 371.0], ["M9", 369.232, 375.0], ["M9", 369.232, 379.0], ["M9", 361.032, 421.0], ["M9", 361.032, 425.0], ["M9", 361.032, 429.0], ["M9", 369.232, 421.0], ["M9", 369.232, 425.0], ["M9", 369.232, 429.0], ["M9", 361.032, 471.0], ["M9", 361.032, 475.0], ["M9", 361.032, 479.0], ["M9", 369.232, 471.0], ["M9", 369.232, 475.0], ["M9", 369.232, 479.0], ["M9", 361.032, 521.0], ["M9", 361.032, 525.0], ["M9", 361.032, 529.0], ["M9", 369.232, 521.0], ["M9", 369.232, 525.0], ["M9", 369.232, 529.0]]
sources.VSS = [["M9", 15.132, 46.0], ["M9", 15.132, 50.0], ["M9", 15.132, 54.0], ["M9", 15.132, 96.0], ["M9", 15.132, 100.0], ["M9", 15.132, 104.0], ["M9", 15.132, 146.0], ["M9", 15.132, 150.0], ["M9", 15.132, 154.0], ["M9", 15.132, 196.0], ["M9", 15.132, 200.0], ["M9", 15.132, 204.0], ["M9", 15.132, 246.0], ["M9", 15.132, 250.0], ["M9", 15.132, 254.0], ["M9", 15.132, 296.0], ["M9", 15.132, 300.0], ["M9", 15.132, 304.0], ["M9", 15.132, 346.0], ["M9", 15.132, 350.0], ["M9", 15.132, 354.0], ["M9", 15.132, 396.0], ["M9", 15.132, 400.0], ["M9", 15.132, 404.0], ["M9", 15.132, 446.0], ["M9", 15.132, 450.0], ["M9", 15.132, 454.0], ["M9", 15.132, 496.0], ["M9", 15.132, 500.0], ["M9", 15.132, 504.0], ["M9", 15.132, 546.0], ["M9", 15.132, 550.0], ["M9", 15.132, 554.0], ["M9", 65.132, 46.0], ["M9", 65.132, 50.0], ["M9", 65.132, 54.0], ["M9", 65.132, 96.0], ["M9", 65.132, 100.0], ["M9", 65.132, 104.0], ["M9", 65.132, 146.0], ["M9", 65.132, 150.0], ["M9", 65.132, 154.0], ["M9", 65.132, 196.0], ["M9", 65.132, 200.0], ["M9", 65.132, 204.0], ["M9", 65.132, 246.0], ["M9", 65.132, 250.0], ["M9", 65.132, 254.0], ["M9", 65.132, 296.0], ["M9", 65.132, 300.0], ["M9", 65.132, 304.0], ["M9", 65.132, 346.0], ["M9", 65.132, 350.0], ["M9", 65.132, 354.0], ["M9", 65.132, 396.0], ["M9", 65.132, 400.0], ["M9", 65.132, 404.0], ["M9", 65.132, 446.0], ["M9", 65.132, 450.0], ["M9", 65.132, 454.0], ["M9", 65.132, 496.0], ["M9", 65.132, 500.0], ["M9", 65.132, 504.0], ["M9", 65.132, 546.0], ["M9", 65.132, 550.0], ["M9", 65.132, 554.0], ["M9", 115.132, 46.0], ["M9", 115.132, 50.0], ["M9", 115.132, 54.0], ["M9", 115.132, 96.0], ["M9", 115.132, 100.0], ["M9", 115.132, 104.0], ["M9", 115.132, 146.0], ["M9", 115.132, 150.0], ["M9", 115.132, 154.0], ["M9", 115.132, 196.0], ["M9", 115.132, 200.0], ["M9", 115.132, 204.0], ["M9", 115.132, 246.0], ["M9", 115.132, 250.0], ["M9", 115.132, 254.0], ["M9", 115.132, 296.0], ["M9", 115.132, 300.0], ["M9", 115.132, 304.0], ["M9", 115.132, 346.0], ["M9", 115.132, 350.0], ["M9", 115.132, 354.0], ["M9", 115.132, 396.0], ["M9", 115.132, 400.0], ["M9", 115.132, 404.0], ["M9", 115.132, 446.0], ["M9", 115.132, 450.0], ["M9", 115.132, 454.0], ["M9", 115.132, 496.0], ["M9", 115.132, 500.0], ["M9", 115.132, 504.0], ["M9", 115.132, 546.0], ["M9", 115.132, 550.0], ["M9", 115.132, 554.0], ["M9", 165.132, 46.0], ["M9", 165.132, 50.0], ["M9", 165.132, 54.0], ["M9", 165.132, 96.0], ["M9", 165.132, 100.0], ["M9", 165.132, 104.0], ["M9", 165.132, 146.0], ["M9", 165.132, 150.0], ["M9", 165.132, 154.0], ["M9", 165.132, 196.0], ["M9", 165.132, 200.0], ["M9", 165.132, 204.0], ["M9", 165.132, 246.0], ["M9", 165.132, 250.0], ["M9", 165.132, 254.0], ["M9", 165.132, 296.0], ["M9", 165.132, 300.0], ["M9", 165.132, 304.0], ["M9", 165.132, 346.0], ["M9", 165.132, 350.0], ["M9", 165.132, 354.0], ["M9", 165.132, 396.0], ["M9", 165.132, 400.0], ["M9", 165.132, 404.0], ["M9", 165.132, 446.0], ["M9", 165.132, 450.0], ["M9", 165.132, 454.0], ["M9", 165.132, 496.0], ["M9", 165.132, 500.0], ["M9", 165.132, 504.0], ["M9", 165.132, 546.0], ["M9", 165.132, 550.0], ["M9", 165.132, 554.0], ["M9", 215.132, 46.0], ["M9", 215.132, 50.0], ["M9", 215.132, 54.0], ["M9", 215.132, 96.0], ["M9", 215.132, 100.0], ["M9", 215.132, 104.0], ["M9", 215.132, 146.0], ["M9", 215.132, 150.0], ["M9", 215.132, 154.0], ["M9", 215.132, 196.0], ["M9", 215.132, 200.0], ["M9", 215.132, 204.0], ["M9", 215.132, 246.0], ["M9", 215.132, 250.0], ["M9", 215.132, 254.0], ["M9", 215.132, 296.0], ["M9", 215.132, 300.0], ["M9", 215.132, 304.0], ["M9", 215.132, 346.0], ["M9", 215.132, 350.0], ["M9", 215.132, 354.0], ["M9", 215.132, 396.0], ["M9", 215.132, 400.0], ["M9", 215.132, 404.0], ["M9", 215.132, 446.0], ["M9", 215.132, 450.0], ["M9", 215.132, 454.0], ["M9", 215.132, 496.0], ["M9", 215.132, 500.0], ["M9", 215.132, 504.0], ["M9", 215.132, 546.0], ["M9", 215.132, 550.0], ["M9", 215.132, 554.0], ["M9", 265.132, 46.0], ["M9", 265.132, 50.0], ["M9", 265.132, 54.0], ["M9", 265.132, 96.0], ["M9", 265.132, 100.0], ["M9", 265.132, 104.0], ["M9", 265.132, 146.0], ["M9", 265.132, 150.0], ["M9", 265.132, 154.0], ["M9", 265.132, 196.0], ["M9", 265.132, 200.0], ["M9", 265.132, 204.0], ["M9", 265.132, 246.0], ["M9", 265.132, 250.0], ["M9", 265.132, 254.0], ["M9", 265.132, 296.0], ["M9", 265.132, 300.0], ["M9", 265.132, 304.0], ["M9", 265.132, 346.0], ["M9", 265.132, 350.0], ["M9", 265.132, 354.0], ["M9", 265.132, 396.0], ["M9", 265.132, 400.0], ["M9", 265.132, 404.0], ["M9", 265.132, 446.0], ["M9", 265.132, 450.0], ["M9", 265.132, 454.0], ["M9", 265.132, 496.0], ["M9", 265.132, 500.0], ["M9", 265.132, 504.0], ["M9", 265.132, 546.0], ["M9", 265.132, 550.0], ["M9", 265.132, 554.0], ["M9", 315.132, 46.0], ["M9", 315.132, 50.0], ["M9", 315.132, 54.0], ["M9", 315.132, 96.0], ["M9", 315.132, 100.0], ["M9", 315.132, 104.0], ["M9", 315.132, 146.0], ["M9", 315.132, 150.0], ["M9", 315.132, 154.0], ["M9", 315.132, 196.0], ["M9", 315.132, 200.0], ["M9", 315.132, 204.0], ["M9", 315.132, 246.0], ["M9", 315.132, 250.0], ["M9", 315.132, 254.0], ["M9", 315.132, 296.0], ["M9", 315.132, 300.0], ["M9", 315.132, 304.0], ["M9", 315.132, 346.0], ["M9", 315.132, 350.0], ["M9", 315.132, 354.0], ["M9", 315.132, 396.0], ["M9", 315.132, 400.0], ["M9", 315.132, 404.0], ["M9", 315.132, 446.0], ["M9", 315.132, 450.0], ["M9", 315.132, 454.0], ["M9", 315.132, 496.0], ["M9", 315.132, 500.0], ["M9", 315.132, 504.0], ["M9", 315.132, 546.0], ["M9", 315.132, 550.0], ["M9", 315.132, 554.0], ["M9", 365.132, 46.0], ["M9", 365.132, 50.0], ["M9", 365.132, 54.0], ["M9", 365.132, 96.0], ["M9", 365.132, 100.0], ["M9", 365.132, 104.0], ["M9", 365.132, 146.0], ["M9", 365.132, 150.0], ["M9", 365.132, 154.0], ["M9", 365.132, 196.0], ["M9", 365.132, 200.0], ["M9", 365.132, 204.0], ["M9", 365.132, 246.0], ["M9", 365.132, 250.0], ["M9", 365.132, 254.0], ["M9", 365.132, 296.0], ["M9", 365.132, 300.0], ["M9", 365.132, 304.0], ["M9", 365.132, 346.0], ["M9", 365.132, 350.0], ["M9", 365.132, 354.0], ["M9", 365.132, 396.0], ["M9", 365.132, 400.0], ["M9", 365.132, 404.0], ["M9", 365.132, 446.0], ["M9", 365.132, 450.0], ["M9", 365.132, 454.0], ["M9", 365.132, 496.0], ["M9", 365.132, 500.0], ["M9", 365.132, 504.0], ["M9", 365.132, 546.0], ["M9", 365.132, 550.0], ["M9", 365.132, 554.0]]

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
