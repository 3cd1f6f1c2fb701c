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
sources.VDD = [["M9", 11.896, 21.0], ["M9", 11.896, 25.0], ["M9", 11.896, 29.0], ["M9", 20.096, 21.0], ["M9", 20.096, 25.0], ["M9", 20.096, 29.0], ["M9", 11.896, 71.0], ["M9", 11.896, 75.0], ["M9", 11.896, 79.0], ["M9", 20.096, 71.0], ["M9", 20.096, 75.0], ["M9", 20.096, 79.0], ["M9", 11.896, 121.0], ["M9", 11.896, 125.0], ["M9", 11.896, 129.0], ["M9", 20.096, 121.0], ["M9", 20.096, 125.0], ["M9", 20.096, 129.0], ["M9", 11.896, 171.0], ["M9", 11.896, 175.0], ["M9", 11.896, 179.0], ["M9", 20.096, 171.0], ["M9", 20.096, 175.0], ["M9", 20.096, 179.0], ["M9", 11.896, 221.0], ["M9", 11.896, 225.0], ["M9", 11.896, 229.0], ["M9", 20.096, 221.0], ["M9", 20.096, 225.0], ["M9", 20.096, 229.0], ["M9", 11.896, 271.0], ["M9", 11.896, 275.0], ["M9", 11.896, 279.0], ["M9", 20.096, 271.0], ["M9", 20.096, 275.0], ["M9", 20.096, 279.0], ["M9", 11.896, 321.0], ["M9", 11.896, 325.0], ["M9", 11.896, 329.0], ["M9", 20.096, 321.0], ["M9", 20.096, 325.0], ["M9", 20.096, 329.0], ["M9", 11.896, 371.0], ["M9", 11.896, 375.0], ["M9", 11.896, 379.0], ["M9", 20.096, 371.0], ["M9", 20.096, 375.0], ["M9", 20.096, 379.0], ["M9", 11.896, 421.0], ["M9", 11.896, 425.0], ["M9", 11.896, 429.0], ["M9", 20.096, 421.0], ["M9", 20.096, 425.0], ["M9", 20.096, 429.0], ["M9", 11.896, 471.0], ["M9", 11.896, 475.0], ["M9", 11.896, 479.0], ["M9", 20.096, 471.0], ["M9", 20.096, 475.0], ["M9", 20.096, 479.0], ["M9", 11.896, 521.0], ["M9", 11.896, 525.0], ["M9", 11.896, 529.0], ["M9", 20.096, 521.0], ["M9", 20.096, 525.0], ["M9", 20.096, 529.0], ["M9", 61.896, 21.0], ["M9", 61.896, 25.0], ["M9", 61.896, 29.0], ["M9", 70.096, 21.0], ["M9", 70.096, 25.0], ["M9", 70.096, 29.0], ["M9", 61.896, 71.0], ["M9", 61.896, 75.0], ["M9", 61.896, 79.0], ["M9", 70.096, 71.0], ["M9", 70.096, 75.0], ["M9", 70.096, 79.0], ["M9", 61.896, 121.0], ["M9", 61.896, 125.0], ["M9", 61.896, 129.0], ["M9", 70.096, 121.0], ["M9", 70.096, 125.0], ["M9", 70.096, 129.0], ["M9", 61.896, 171.0], ["M9", 61.896, 175.0], ["M9", 61.896, 179.0], ["M9", 70.096, 171.0], ["M9", 70.096, 175.0], ["M9", 70.096, 179.0], ["M9", 61.896, 221.0], ["M9", 61.896, 225.0], ["M9", 61.896, 229.0], ["M9", 70.096, 221.0], ["M9", 70.096, 225.0], ["M9", 70.096, 229.0], ["M9", 61.896, 271.0], ["M9", 61.896, 275.0], ["M9", 61.896, 279.0], ["M9", 70.096, 271.0], ["M9", 70.096, 275.0], ["M9", 70.096, 279.0], ["M9", 61.896, 321.0], ["M9", 61.896, 325.0], ["M9", 61.896, 329.0], ["M9", 70.096, 321.0], ["M9", 70.096, 325.0], ["M9", 70.096, 329.0], ["M9", 61.896, 371.0], ["M9", 61.896, 375.0], ["M9", 61.896, 379.0], ["M9", 70.096, 371.0], ["M9", 70.096, 375.0], ["M9", 70.096, 379.0], ["M9", 61.896, 421.0], ["M9", 61.896, 425.0], ["M9", 61.896, 429.0], ["M9", 70.096, 421.0], ["M9", 70.096, 425.0], ["M9", 70.096, 429.0], ["M9", 61.896, 471.0], ["M9", 61.896, 475.0], ["M9", 61.896, 479.0], ["M9", 70.096, 471.0], ["M9", 70.096, 475.0], ["M9", 70.096, 479.0], ["M9", 61.896, 521.0], ["M9", 61.896, 525.0], ["M9", 61.896, 529.0], ["M9", 70.096, 521.0], ["M9", 70.096, 525.0], ["M9", 70.096, 529.0], ["M9", 111.896, 21.0], ["M9", 111.896, 25.0], ["M9", 111.896, 29.0], ["M9", 120.096, 21.0], ["M9", 120.096, 25.0], ["M9", 120.096, 29.0], ["M9", 111.896, 71.0], ["M9", 111.896, 75.0], ["M9", 111.896, 79.0], ["M9", 120.096, 71.0], ["M9", 120.096, 75.0], ["M9", 120.096, 79.0], ["M9", 111.896, 121.0], ["M9", 111.896, 125.0], ["M9", 111.896, 129.0], ["M9", 120.096, 121.0], ["M9", 120.096, 125.0], ["M9", 120.096, 129.0], ["M9", 111.896, 171.0], ["M9", 111.896, 175.0], ["M9", 111.896, 179.0], ["M9", 120.096, 171.0], ["M9", 120.096, 175.0], ["M9", 120.096, 179.0], ["M9", 111.896, 221.0], ["M9", 111.896, 225.0], ["M9", 111.896, 229.0], ["M9", 120.096, 221.0], ["M9", 120.096, 225.0], ["M9", 120.096, 229.0], ["M9", 111.896, 271.0], ["M9", 111.896, 275.0], ["M9", 111.896, 279.0], ["M9", 120.096, 271.0], ["M9", 120.096, 275.0], ["M9", 120.096, 279.0], ["M9", 111.896, 321.0], ["M9", 111.896, 325.0], ["M9", 111.896, 329.0], ["M9", 120.096, 321.0], ["M9", 120.096, 325.0], ["M9", 120.096, 329.0], ["M9", 111.896, 371.0], ["M9", 111.896, 375.0], ["M9", 111.896, 379.0], ["M9", 120.096, 371.0], ["M9", 120.096, 375.0], ["M9", 120.096, 379.0], ["M9", 111.896, 421.0], ["M9", 111.896, 425.0], ["M9", 111.896, 429.0], ["M9", 120.096, 421.0], ["M9", 120.096, 425.0], ["M9", 120.096, 429.0], ["M9", 111.896, 471.0], ["M9", 111.896, 475.0], ["M9", 111.896, 479.0], ["M9", 120.096, 471.0], ["M9", 120.096, 475.0], ["M9", 120.096, 479.0], ["M9", 111.896, 521.0], ["M9", 111.896, 525.0], ["M9", 111.896, 529.0], ["M9", 120.096, 521.0], ["M9", 120.096, 525.0], ["M9", 120.096, 529.0], ["M9", 161.896, 21.0], ["M9", 161.896, 25.0], ["M9", 161.896, 29.0], ["M9", 170.096, 21.0], ["M9", 170.096, 25.0], ["M9", 170.096, 29.0], ["M9", 161.896, 71.0], ["M9", 161.896, 75.0], ["M9", 161.896, 79.0], ["M9", 170.096, 71.0], ["M9", 170.096, 75.0], ["M9", 170.096, 79.0], ["M9", 161.896, 121.0], ["M9", 161.896, 125.0], ["M9", 161.896, 129.0], ["M9", 170.096, 121.0], ["M9", 170.096, 125.0], ["M9", 170.096, 129.0], ["M9", 161.896, 171.0], ["M9", 161.896, 175.0], ["M9", 161.896, 179.0], ["M9", 170.096, 171.0], ["M9", 170.096, 175.0], ["M9", 170.096, 179.0], ["M9", 161.896, 221.0], ["M9", 161.896, 225.0], ["M9", 161.896, 229.0], ["M9", 170.096, 221.0], ["M9", 170.096, 225.0], ["M9", 170.096, 229.0], ["M9", 161.896, 271.0], ["M9", 161.896, 275.0], ["M9", 161.896, 279.0], ["M9", 170.096, 271.0], ["M9", 170.096, 275.0], ["M9", 170.096, 279.0], ["M9", 161.896, 321.0], ["M9", 161.896, 325.0], ["M9", 161.896, 329.0], ["M9", 170.096, 321.0], ["M9", 170.096, 325.0], ["M9", 170.096, 329.0], ["M9", 161.896, 371.0], ["M9", 161.896, 375.0], ["M9", 161.896, 379.0], ["M9", 170.096, 371.0], ["M9", 170.096, 375.0], ["M9", 170.096, 379.0], ["M9", 161.896, 421.0], ["M9", 161.896, 425.0], ["M9", 161.896, 429.0], ["M9", 170.096, 421.0], ["M9", 170.096, 425.0], ["M9", 170.096, 429.0], ["M9", 161.896, 471.0], ["M9", 161.896, 475.0], ["M9", 161.896, 479.0], ["M9", 170.096, 471.0], ["M9", 170.096, 475.0], ["M9", 170.096, 479.0], ["M9", 161.896, 521.0], ["M9", 161.896, 525.0], ["M9", 161.896, 529.0], ["M9", 170.096, 521.0], ["M9", 170.096, 525.0], ["M9", 170.096, 529.0], ["M9", 211.896, 21.0], ["M9", 211.896, 25.0], ["M9", 211.896, 29.0], ["M9", 220.096, 21.0], ["M9", 220.096, 25.0], ["M9", 220.096, 29.0], ["M9", 211.896, 71.0], ["M9", 211.896, 75.0], ["M9", 211.896, 79.0], ["M9", 220.096, 71.0], ["M9", 220.096, 75.0], ["M9", 220.096, 79.0], ["M9", 211.896, 121.0], ["M9", 211.896, 125.0], ["M9", 211.896, 129.0], ["M9", 220.096, 121.0], ["M9", 220.096, 125.0], ["M9", 220.096, 129.0], ["M9", 211.896, 171.0], ["M9", 211.896, 175.0], ["M9", 211.896, 179.0], ["M9", 220.096, 171.0], ["M9", 220.096, 175.0], ["M9", 220.096, 179.0], ["M9", 211.896, 221.0], ["M9", 211.896, 225.0], ["M9", 211.896, 229.0], ["M9", 220.096, 221.0], ["M9", 220.096, 225.0], ["M9", 220.096, 229.0], ["M9", 211.896, 271.0], ["M9", 211.896, 275.0], ["M9", 211.896, 279.0], ["M9", 220.096, 271.0], ["M9", 220.096, 275.0], ["M9", 220.096, 279.0], ["M9", 211.896, 321.0], ["M9", 211.896, 325.0], ["M9", 211.896, 329.0], ["M9", 220.096, 321.0], ["M9", 220.096, 325.0], ["M9", 220.096, 329.0], ["M9", 211.896, 371.0], ["M9", 211.896, 375.0], ["M9", 211.896, 379.0], ["M9", 220.096, 371.0], ["M9", 220.096, 375.0], ["M9", 220.096, 379.0], ["M9", 211.896, 421.0], ["M9", 211.896, 425.0], ["M9", 211.896, 429.0], ["M9", 220.096, 421.0], ["M9", 220.096, 425.0], ["M9", 220.096, 429.0], ["M9", 211.896, 471.0], ["M9", 211.896, 475.0], ["M9", 211.896, 479.0], ["M9", 220.096, 471.0], ["M9", 220.096, 475.0], ["M9", 220.096, 479.0], ["M9", 211.896, 521.0], ["M9", 211.896, 525.0], ["M9", 211.896, 529.0], ["M9", 220.096, 521.0], ["M9", 220.096, 525.0], ["M9", 220.096, 529.0], ["M9", 261.896, 21.0], ["M9", 261.896, 25.0], ["M9", 261.896, 29.0], ["M9", 270.096, 21.0], ["M9", 270.096, 25.0], ["M9", 270.096, 29.0], ["M9", 261.896, 71.0], ["M9", 261.896, 75.0], ["M9", 261.896, 79.0], ["M9", 270.096, 71.0], ["M9", 270.096, 75.0], ["M9", 270.096, 79.0], ["M9", 261.896, 121.0], ["M9", 261.896, 125.0], ["M9", 261.896, 129.0], ["M9", 270.096, 121.0], ["M9", 270.096, 125.0], ["M9", 270.096, 129.0], ["M9", 261.896, 171.0], ["M9", 261.896, 175.0], ["M9", 261.896, 179.0], ["M9", 270.096, 171.0], ["M9", 270.096, 175.0], ["M9", 270.096, 179.0], ["M9", 261.896, 221.0], ["M9", 261.896, 225.0], ["M9", 261.896, 229.0], ["M9", 270.096, 221.0], ["M9", 270.096, 225.0], ["M9", 270.096, 229.0], ["M9", 261.896, 271.0], ["M9", 261.896, 275.0], ["M9", 261.896, 279.0], ["M9", 270.096, 271.0], ["M9", 270.096, 275.0], ["M9", 270.096, 279.0], ["M9", 261.896, 321.0], ["M9", 261.896, 325.0], ["M9", 261.896, 329.0], ["M9", 270.096, 321.0], ["M9", 270.096, 325.0], ["M9", 270.096, 329.0], ["M9", 261.896, 371.0], ["M9", 261.896, 375.0], ["M9", 261.896, 379.0], ["M9", 270.096, 371.0], ["M9", 270.096, 375.0], ["M9", 270.096, 379.0], ["M9", 261.896, 421.0], ["M9", 261.896, 425.0], ["M9", 261.896, 429.0], ["M9", 270.096, 421.0], ["M9", 270.096, 425.0], ["M9", 270.096, 429.0], ["M9", 261.896, 471.0], ["M9", 261.896, 475.0], ["M9", 261.896, 479.0], ["M9", 270.096, 471.0], ["M9", 270.096, 475.0], ["M9", 270.096, 479.0], ["M9", 261.896, 521.0], ["M9", 261.896, 525.0], ["M9", 261.896, 529.0], ["M9", 270.096, 521.0], ["M9", 270.096, 525.0], ["M9", 270.096, 529.0], ["M9", 311.896, 21.0], ["M9", 311.896, 25.0], ["M9", 311.896, 29.0], ["M9", 320.096, 21.0], ["M9", 320.096, 25.0], ["M9", 320.096, 29.0], ["M9", 311.896, 71.0], ["M9", 311.896, 75.0], ["M9", 311.896, 79.0], ["M9", 320.096, 71.0], ["M9", 320.096, 75.0], ["M9", 320.096, 79.0], ["M9", 311.896, 121.0], ["M9", 311.896, 125.0], ["M9", 311.896, 129.0], ["M9", 320.096, 121.0], ["M9", 320.096, 125.0], ["M9", 320.096, 129.0], ["M9", 311.896, 171.0], ["M9", 311.896, 175.0], ["M9", 311.896, 179.0], ["M9", 320.096, 171.0], ["M9", 320.096, 175.0], ["M9", 320.096, 179.0], ["M9", 311.896, 221.0], ["M9", 311.896, 225.0], ["M9", 311.896, 229.0], ["M9", 320.096, 221.0], ["M9", 320.096, 225.0], ["M9", 320.096, 229.0], ["M9", 311.896, 271.0], ["M9", 311.896, 275.0], ["M9", 311.896, 279.0], ["M9", 320.096, 271.0], ["M9", 320.096, 275.0], ["M9", 320.096, 279.0], ["M9", 311.896, 321.0], ["M9", 311.896, 325.0], ["M9", 311.896, 329.0], ["M9", 320.096, 321.0], ["M9", 320.096, 325.0], ["M9", 320.096, 329.0], ["M9", 311.896, 371.0], ["M9", 311.896, 375.0], ["M9", 311.896, 379.0], ["M9", 320.096, 371.0], ["M9", 320.096, 375.0], ["M9", 320.096, 379.0], ["M9", 311.896, 421.0], ["M9", 311.896, 425.0], ["M9", 311.896, 429.0], ["M9", 320.096, 421.0], ["M9", 320.096, 425.0], ["M9", 320.096, 429.0], ["M9", 311.896, 471.0], ["M9", 311.896, 475.0], ["M9", 311.896, 479.0], ["M9", 320.096, 471.0], ["M9", 320.096, 475.0], ["M9", 320.096, 479.0], ["M9", 311.896, 521.0], ["M9", 311.896, 525.0], ["M9", 311.896, 529.0], ["M9", 320.096, 521.0], ["M9", 320.096, 525.0], ["M9", 320.096, 529.0], ["M9", 361.896, 21.0], ["M9", 361.896, 25.0], ["M9", 361.896, 29.0], ["M9", 370.096, 21.0], ["M9", 370.096, 25.0], ["M9", 370.096, 29.0], ["M9", 361.896, 71.0], ["M9", 361.896, 75.0], ["M9", 361.896, 79.0], ["M9", 370.096, 71.0], ["M9", 370.096, 75.0], ["M9", 370.096, 79.0], ["M9", 361.896, 121.0], ["M9", 361.896, 125.0], ["M9", 361.896, 129.0], ["M9", 370.096, 121.0], ["M9", 370.096, 125.0], ["M9", 370.096, 129.0], ["M9", 361.896, 171.0], ["M9", 361.896, 175.0], ["M9", 361.896, 179.0], ["M9", 370.096, 171.0], ["M9", 370.096, 175.0], ["M9", 370.096, 179.0], ["M9", 361.896, 221.0], ["M9", 361.896, 225.0], ["M9", 361.896, 229.0], ["M9", 370.096, 221.0], ["M9", 370.096, 225.0], ["M9", 370.096, 229.0], ["M9", 361.896, 271.0], ["M9", 361.896, 275.0], ["M9", 361.896, 279.0], ["M9", 370.096, 271.0], ["M9", 370.096, 275.0], ["M9", 370.096, 279.0], ["M9", 361.896, 321.0], ["M9", 361.896, 325.0], ["M9", 361.896, 329.0], ["M9", 370.096, 321.0], ["M9", 370.096, 325.0], ["M9", 370.096, 329.0], ["M9", 361.896, 371.0], ["M9", 361.896, 375.0], ["M9", 361.896, 379.0], ["M9", 370.096, 371.0], ["M9", 370.096, 375.0], ["M9", 370.096, 379.0], ["M9", 361.896, 421.0], ["M9", 361.896, 425.0], ["M9", 361.896, 429.0], ["M9", 370.096, 421.0], ["M9", 370.096, 425.0], ["M9", 370.096, 429.0], ["M9", 361.896, 471.0], ["M9", 361.896, 475.0], ["M9", 361.896, 479.0], ["M9", 370.096, 471.0], ["M9", 370.096, 475.0], ["M9", 370.096, 479.0], ["M9", 361.896, 521.0], ["M9", 361.896, 525.0], ["M9", 361.896, 529.0], ["M9", 370.096, 521.0], ["M9", 370.096, 525.0], ["M9", 370.096, 529.0]]
sources.VSS = [["M9", 15.996, 46.0], ["M9", 15.996, 50.0], ["M9", 15.996, 54.0], ["M9", 15.996, 96.0], ["M9", 15.996, 100.0], ["M9", 15.996, 104.0], ["M9", 15.996, 146.0], ["M9", 15.996, 150.0], ["M9", 15.996, 154.0], ["M9", 15.996, 196.0], ["M9", 15.996, 200.0], ["M9", 15.996, 204.0], ["M9", 15.996, 246.0], ["M9", 15.996, 250.0], ["M9", 15.996, 254.0], ["M9", 15.996, 296.0], ["M9", 15.996, 300.0], ["M9", 15.996, 304.0], ["M9", 15.996, 346.0], ["M9", 15.996, 350.0], ["M9", 15.996, 354.0], ["M9", 15.996, 396.0], ["M9", 15.996, 400.0], ["M9", 15.996, 404.0], ["M9", 15.996, 446.0], ["M9", 15.996, 450.0], ["M9", 15.996, 454.0], ["M9", 15.996, 496.0], ["M9", 15.996, 500.0], ["M9", 15.996, 504.0], ["M9", 15.996, 546.0], ["M9", 15.996, 550.0], ["M9", 15.996, 554.0], ["M9", 65.996, 46.0], ["M9", 65.996, 50.0], ["M9", 65.996, 54.0], ["M9", 65.996, 96.0], ["M9", 65.996, 100.0], ["M9", 65.996, 104.0], ["M9", 65.996, 146.0], ["M9", 65.996, 150.0], ["M9", 65.996, 154.0], ["M9", 65.996, 196.0], ["M9", 65.996, 200.0], ["M9", 65.996, 204.0], ["M9", 65.996, 246.0], ["M9", 65.996, 250.0], ["M9", 65.996, 254.0], ["M9", 65.996, 296.0], ["M9", 65.996, 300.0], ["M9", 65.996, 304.0], ["M9", 65.996, 346.0], ["M9", 65.996, 350.0], ["M9", 65.996, 354.0], ["M9", 65.996, 396.0], ["M9", 65.996, 400.0], ["M9", 65.996, 404.0], ["M9", 65.996, 446.0], ["M9", 65.996, 450.0], ["M9", 65.996, 454.0], ["M9", 65.996, 496.0], ["M9", 65.996, 500.0], ["M9", 65.996, 504.0], ["M9", 65.996, 546.0], ["M9", 65.996, 550.0], ["M9", 65.996, 554.0], ["M9", 115.996, 46.0], ["M9", 115.996, 50.0], ["M9", 115.996, 54.0], ["M9", 115.996, 96.0], ["M9", 115.996, 100.0], ["M9", 115.996, 104.0], ["M9", 115.996, 146.0], ["M9", 115.996, 150.0], ["M9", 115.996, 154.0], ["M9", 115.996, 196.0], ["M9", 115.996, 200.0], ["M9", 115.996, 204.0], ["M9", 115.996, 246.0], ["M9", 115.996, 250.0], ["M9", 115.996, 254.0], ["M9", 115.996, 296.0], ["M9", 115.996, 300.0], ["M9", 115.996, 304.0], ["M9", 115.996, 346.0], ["M9", 115.996, 350.0], ["M9", 115.996, 354.0], ["M9", 115.996, 396.0], ["M9", 115.996, 400.0], ["M9", 115.996, 404.0], ["M9", 115.996, 446.0], ["M9", 115.996, 450.0], ["M9", 115.996, 454.0], ["M9", 115.996, 496.0], ["M9", 115.996, 500.0], ["M9", 115.996, 504.0], ["M9", 115.996, 546.0], ["M9", 115.996, 550.0], ["M9", 115.996, 554.0], ["M9", 165.996, 46.0], ["M9", 165.996, 50.0], ["M9", 165.996, 54.0], ["M9", 165.996, 96.0], ["M9", 165.996, 100.0], ["M9", 165.996, 104.0], ["M9", 165.996, 146.0], ["M9", 165.996, 150.0], ["M9", 165.996, 154.0], ["M9", 165.996, 196.0], ["M9", 165.996, 200.0], ["M9", 165.996, 204.0], ["M9", 165.996, 246.0], ["M9", 165.996, 250.0], ["M9", 165.996, 254.0], ["M9", 165.996, 296.0], ["M9", 165.996, 300.0], ["M9", 165.996, 304.0], ["M9", 165.996, 346.0], ["M9", 165.996, 350.0], ["M9", 165.996, 354.0], ["M9", 165.996, 396.0], ["M9", 165.996, 400.0], ["M9", 165.996, 404.0], ["M9", 165.996, 446.0], ["M9", 165.996, 450.0], ["M9", 165.996, 454.0], ["M9", 165.996, 496.0], ["M9", 165.996, 500.0], ["M9", 165.996, 504.0], ["M9", 165.996, 546.0], ["M9", 165.996, 550.0], ["M9", 165.996, 554.0], ["M9", 215.996, 46.0], ["M9", 215.996, 50.0], ["M9", 215.996, 54.0], ["M9", 215.996, 96.0], ["M9", 215.996, 100.0], ["M9", 215.996, 104.0], ["M9", 215.996, 146.0], ["M9", 215.996, 150.0], ["M9", 215.996, 154.0], ["M9", 215.996, 196.0], ["M9", 215.996, 200.0], ["M9", 215.996, 204.0], ["M9", 215.996, 246.0], ["M9", 215.996, 250.0], ["M9", 215.996, 254.0], ["M9", 215.996, 296.0], ["M9", 215.996, 300.0], ["M9", 215.996, 304.0], ["M9", 215.996, 346.0], ["M9", 215.996, 350.0], ["M9", 215.996, 354.0], ["M9", 215.996, 396.0], ["M9", 215.996, 400.0], ["M9", 215.996, 404.0], ["M9", 215.996, 446.0], ["M9", 215.996, 450.0], ["M9", 215.996, 454.0], ["M9", 215.996, 496.0], ["M9", 215.996, 500.0], ["M9", 215.996, 504.0], ["M9", 215.996, 546.0], ["M9", 215.996, 550.0], ["M9", 215.996, 554.0], ["M9", 265.996, 46.0], ["M9", 265.996, 50.0], ["M9", 265.996, 54.0], ["M9", 265.996, 96.0], ["M9", 265.996, 100.0], ["M9", 265.996, 104.0], ["M9", 265.996, 146.0], ["M9", 265.996, 150.0], ["M9", 265.996, 154.0], ["M9", 265.996, 196.0], ["M9", 265.996, 200.0], ["M9", 265.996, 204.0], ["M9", 265.996, 246.0], ["M9", 265.996, 250.0], ["M9", 265.996, 254.0], ["M9", 265.996, 296.0], ["M9", 265.996, 300.0], ["M9", 265.996, 304.0], ["M9", 265.996, 346.0], ["M9", 265.996, 350.0], ["M9", 265.996, 354.0], ["M9", 265.996, 396.0], ["M9", 265.996, 400.0], ["M9", 265.996, 404.0], ["M9", 265.996, 446.0], ["M9", 265.996, 450.0], ["M9", 265.996, 454.0], ["M9", 265.996, 496.0], ["M9", 265.996, 500.0], ["M9", 265.996, 504.0], ["M9", 265.996, 546.0], ["M9", 265.996, 550.0], ["M9", 265.996, 554.0], ["M9", 315.996, 46.0], ["M9", 315.996, 50.0], ["M9", 315.996, 54.0], ["M9", 315.996, 96.0], ["M9", 315.996, 100.0], ["M9", 315.996, 104.0], ["M9", 315.996, 146.0], ["M9", 315.996, 150.0], ["M9", 315.996, 154.0], ["M9", 315.996, 196.0], ["M9", 315.996, 200.0], ["M9", 315.996, 204.0], ["M9", 315.996, 246.0], ["M9", 315.996, 250.0], ["M9", 315.996, 254.0], ["M9", 315.996, 296.0], ["M9", 315.996, 300.0], ["M9", 315.996, 304.0], ["M9", 315.996, 346.0], ["M9", 315.996, 350.0], ["M9", 315.996, 354.0], ["M9", 315.996, 396.0], ["M9", 315.996, 400.0], ["M9", 315.996, 404.0], ["M9", 315.996, 446.0], ["M9", 315.996, 450.0], ["M9", 315.996, 454.0], ["M9", 315.996, 496.0], ["M9", 315.996, 500.0], ["M9", 315.996, 504.0], ["M9", 315.996, 546.0], ["M9", 315.996, 550.0], ["M9", 315.996, 554.0], ["M9", 365.996, 46.0], ["M9", 365.996, 50.0], ["M9", 365.996, 54.0], ["M9", 365.996, 96.0], ["M9", 365.996, 100.0], ["M9", 365.996, 104.0], ["M9", 365.996, 146.0], ["M9", 365.996, 150.0], ["M9", 365.996, 154.0], ["M9", 365.996, 196.0], ["M9", 365.996, 200.0], ["M9", 365.996, 204.0], ["M9", 365.996, 246.0], ["M9", 365.996, 250.0], ["M9", 365.996, 254.0], ["M9", 365.996, 296.0], ["M9", 365.996, 300.0], ["M9", 365.996, 304.0], ["M9", 365.996, 346.0], ["M9", 365.996, 350.0], ["M9", 365.996, 354.0], ["M9", 365.996, 396.0], ["M9", 365.996, 400.0], ["M9", 365.996, 404.0], ["M9", 365.996, 446.0], ["M9", 365.996, 450.0], ["M9", 365.996, 454.0], ["M9", 365.996, 496.0], ["M9", 365.996, 500.0], ["M9", 365.996, 504.0], ["M9", 365.996, 546.0], ["M9", 365.996, 550.0], ["M9", 365.996, 554.0]]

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
