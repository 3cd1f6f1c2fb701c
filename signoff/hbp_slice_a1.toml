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
sources.VDD = [["M9", 12.625, 21.0], ["M9", 12.625, 25.0], ["M9", 12.625, 29.0], ["M9", 20.825, 21.0], ["M9", 20.825, 25.0], ["M9", 20.825, 29.0], ["M9", 12.625, 71.0], ["M9", 12.625, 75.0], ["M9", 12.625, 79.0], ["M9", 20.825, 71.0], ["M9", 20.825, 75.0], ["M9", 20.825, 79.0], ["M9", 12.625, 121.0], ["M9", 12.625, 125.0], ["M9", 12.625, 129.0], ["M9", 20.825, 121.0], ["M9", 20.825, 125.0], ["M9", 20.825, 129.0], ["M9", 12.625, 171.0], ["M9", 12.625, 175.0], ["M9", 12.625, 179.0], ["M9", 20.825, 171.0], ["M9", 20.825, 175.0], ["M9", 20.825, 179.0], ["M9", 12.625, 221.0], ["M9", 12.625, 225.0], ["M9", 12.625, 229.0], ["M9", 20.825, 221.0], ["M9", 20.825, 225.0], ["M9", 20.825, 229.0], ["M9", 12.625, 271.0], ["M9", 12.625, 275.0], ["M9", 12.625, 279.0], ["M9", 20.825, 271.0], ["M9", 20.825, 275.0], ["M9", 20.825, 279.0], ["M9", 12.625, 321.0], ["M9", 12.625, 325.0], ["M9", 12.625, 329.0], ["M9", 20.825, 321.0], ["M9", 20.825, 325.0], ["M9", 20.825, 329.0], ["M9", 12.625, 371.0], ["M9", 12.625, 375.0], ["M9", 12.625, 379.0], ["M9", 20.825, 371.0], ["M9", 20.825, 375.0], ["M9", 20.825, 379.0], ["M9", 12.625, 421.0], ["M9", 12.625, 425.0], ["M9", 12.625, 429.0], ["M9", 20.825, 421.0], ["M9", 20.825, 425.0], ["M9", 20.825, 429.0], ["M9", 12.625, 471.0], ["M9", 12.625, 475.0], ["M9", 12.625, 479.0], ["M9", 20.825, 471.0], ["M9", 20.825, 475.0], ["M9", 20.825, 479.0], ["M9", 12.625, 521.0], ["M9", 12.625, 525.0], ["M9", 12.625, 529.0], ["M9", 20.825, 521.0], ["M9", 20.825, 525.0], ["M9", 20.825, 529.0], ["M9", 62.625, 21.0], ["M9", 62.625, 25.0], ["M9", 62.625, 29.0], ["M9", 70.825, 21.0], ["M9", 70.825, 25.0], ["M9", 70.825, 29.0], ["M9", 62.625, 71.0], ["M9", 62.625, 75.0], ["M9", 62.625, 79.0], ["M9", 70.825, 71.0], ["M9", 70.825, 75.0], ["M9", 70.825, 79.0], ["M9", 62.625, 121.0], ["M9", 62.625, 125.0], ["M9", 62.625, 129.0], ["M9", 70.825, 121.0], ["M9", 70.825, 125.0], ["M9", 70.825, 129.0], ["M9", 62.625, 171.0], ["M9", 62.625, 175.0], ["M9", 62.625, 179.0], ["M9", 70.825, 171.0], ["M9", 70.825, 175.0], ["M9", 70.825, 179.0], ["M9", 62.625, 221.0], ["M9", 62.625, 225.0], ["M9", 62.625, 229.0], ["M9", 70.825, 221.0], ["M9", 70.825, 225.0], ["M9", 70.825, 229.0], ["M9", 62.625, 271.0], ["M9", 62.625, 275.0], ["M9", 62.625, 279.0], ["M9", 70.825, 271.0], ["M9", 70.825, 275.0], ["M9", 70.825, 279.0], ["M9", 62.625, 321.0], ["M9", 62.625, 325.0], ["M9", 62.625, 329.0], ["M9", 70.825, 321.0], ["M9", 70.825, 325.0], ["M9", 70.825, 329.0], ["M9", 62.625, 371.0], ["M9", 62.625, 375.0], ["M9", 62.625, 379.0], ["M9", 70.825, 371.0], ["M9", 70.825, 375.0], ["M9", 70.825, 379.0], ["M9", 62.625, 421.0], ["M9", 62.625, 425.0], ["M9", 62.625, 429.0], ["M9", 70.825, 421.0], ["M9", 70.825, 425.0], ["M9", 70.825, 429.0], ["M9", 62.625, 471.0], ["M9", 62.625, 475.0], ["M9", 62.625, 479.0], ["M9", 70.825, 471.0], ["M9", 70.825, 475.0], ["M9", 70.825, 479.0], ["M9", 62.625, 521.0], ["M9", 62.625, 525.0], ["M9", 62.625, 529.0], ["M9", 70.825, 521.0], ["M9", 70.825, 525.0], ["M9", 70.825, 529.0], ["M9", 112.625, 21.0], ["M9", 112.625, 25.0], ["M9", 112.625, 29.0], ["M9", 120.825, 21.0], ["M9", 120.825, 25.0], ["M9", 120.825, 29.0], ["M9", 112.625, 71.0], ["M9", 112.625, 75.0], ["M9", 112.625, 79.0], ["M9", 120.825, 71.0], ["M9", 120.825, 75.0], ["M9", 120.825, 79.0], ["M9", 112.625, 121.0], ["M9", 112.625, 125.0], ["M9", 112.625, 129.0], ["M9", 120.825, 121.0], ["M9", 120.825, 125.0], ["M9", 120.825, 129.0], ["M9", 112.625, 171.0], ["M9", 112.625, 175.0], ["M9", 112.625, 179.0], ["M9", 120.825, 171.0], ["M9", 120.825, 175.0], ["M9", 120.825, 179.0], ["M9", 112.625, 221.0], ["M9", 112.625, 225.0], ["M9", 112.625, 229.0], ["M9", 120.825, 221.0], ["M9", 120.825, 225.0], ["M9", 120.825, 229.0], ["M9", 112.625, 271.0], ["M9", 112.625, 275.0], ["M9", 112.625, 279.0], ["M9", 120.825, 271.0], ["M9", 120.825, 275.0], ["M9", 120.825, 279.0], ["M9", 112.625, 321.0], ["M9", 112.625, 325.0], ["M9", 112.625, 329.0], ["M9", 120.825, 321.0], ["M9", 120.825, 325.0], ["M9", 120.825, 329.0], ["M9", 112.625, 371.0], ["M9", 112.625, 375.0], ["M9", 112.625, 379.0], ["M9", 120.825, 371.0], ["M9", 120.825, 375.0], ["M9", 120.825, 379.0], ["M9", 112.625, 421.0], ["M9", 112.625, 425.0], ["M9", 112.625, 429.0], ["M9", 120.825, 421.0], ["M9", 120.825, 425.0], ["M9", 120.825, 429.0], ["M9", 112.625, 471.0], ["M9", 112.625, 475.0], ["M9", 112.625, 479.0], ["M9", 120.825, 471.0], ["M9", 120.825, 475.0], ["M9", 120.825, 479.0], ["M9", 112.625, 521.0], ["M9", 112.625, 525.0], ["M9", 112.625, 529.0], ["M9", 120.825, 521.0], ["M9", 120.825, 525.0], ["M9", 120.825, 529.0], ["M9", 162.625, 21.0], ["M9", 162.625, 25.0], ["M9", 162.625, 29.0], ["M9", 170.825, 21.0], ["M9", 170.825, 25.0], ["M9", 170.825, 29.0], ["M9", 162.625, 71.0], ["M9", 162.625, 75.0], ["M9", 162.625, 79.0], ["M9", 170.825, 71.0], ["M9", 170.825, 75.0], ["M9", 170.825, 79.0], ["M9", 162.625, 121.0], ["M9", 162.625, 125.0], ["M9", 162.625, 129.0], ["M9", 170.825, 121.0], ["M9", 170.825, 125.0], ["M9", 170.825, 129.0], ["M9", 162.625, 171.0], ["M9", 162.625, 175.0], ["M9", 162.625, 179.0], ["M9", 170.825, 171.0], ["M9", 170.825, 175.0], ["M9", 170.825, 179.0], ["M9", 162.625, 221.0], ["M9", 162.625, 225.0], ["M9", 162.625, 229.0], ["M9", 170.825, 221.0], ["M9", 170.825, 225.0], ["M9", 170.825, 229.0], ["M9", 162.625, 271.0], ["M9", 162.625, 275.0], ["M9", 162.625, 279.0], ["M9", 170.825, 271.0], ["M9", 170.825, 275.0], ["M9", 170.825, 279.0], ["M9", 162.625, 321.0], ["M9", 162.625, 325.0], ["M9", 162.625, 329.0], ["M9", 170.825, 321.0], ["M9", 170.825, 325.0], ["M9", 170.825, 329.0], ["M9", 162.625, 371.0], ["M9", 162.625, 375.0], ["M9", 162.625, 379.0], ["M9", 170.825, 371.0], ["M9", 170.825, 375.0], ["M9", 170.825, 379.0], ["M9", 162.625, 421.0], ["M9", 162.625, 425.0], ["M9", 162.625, 429.0], ["M9", 170.825, 421.0], ["M9", 170.825, 425.0], ["M9", 170.825, 429.0], ["M9", 162.625, 471.0], ["M9", 162.625, 475.0], ["M9", 162.625, 479.0], ["M9", 170.825, 471.0], ["M9", 170.825, 475.0], ["M9", 170.825, 479.0], ["M9", 162.625, 521.0], ["M9", 162.625, 525.0], ["M9", 162.625, 529.0], ["M9", 170.825, 521.0], ["M9", 170.825, 525.0], ["M9", 170.825, 529.0], ["M9", 212.625, 21.0], ["M9", 212.625, 25.0], ["M9", 212.625, 29.0], ["M9", 220.825, 21.0], ["M9", 220.825, 25.0], ["M9", 220.825, 29.0], ["M9", 212.625, 71.0], ["M9", 212.625, 75.0], ["M9", 212.625, 79.0], ["M9", 220.825, 71.0], ["M9", 220.825, 75.0], ["M9", 220.825, 79.0], ["M9", 212.625, 121.0], ["M9", 212.625, 125.0], ["M9", 212.625, 129.0], ["M9", 220.825, 121.0], ["M9", 220.825, 125.0], ["M9", 220.825, 129.0], ["M9", 212.625, 171.0], ["M9", 212.625, 175.0], ["M9", 212.625, 179.0], ["M9", 220.825, 171.0], ["M9", 220.825, 175.0], ["M9", 220.825, 179.0], ["M9", 212.625, 221.0], ["M9", 212.625, 225.0], ["M9", 212.625, 229.0], ["M9", 220.825, 221.0], ["M9", 220.825, 225.0], ["M9", 220.825, 229.0], ["M9", 212.625, 271.0], ["M9", 212.625, 275.0], ["M9", 212.625, 279.0], ["M9", 220.825, 271.0], ["M9", 220.825, 275.0], ["M9", 220.825, 279.0], ["M9", 212.625, 321.0], ["M9", 212.625, 325.0], ["M9", 212.625, 329.0], ["M9", 220.825, 321.0], ["M9", 220.825, 325.0], ["M9", 220.825, 329.0], ["M9", 212.625, 371.0], ["M9", 212.625, 375.0], ["M9", 212.625, 379.0], ["M9", 220.825, 371.0], ["M9", 220.825, 375.0], ["M9", 220.825, 379.0], ["M9", 212.625, 421.0], ["M9", 212.625, 425.0], ["M9", 212.625, 429.0], ["M9", 220.825, 421.0], ["M9", 220.825, 425.0], ["M9", 220.825, 429.0], ["M9", 212.625, 471.0], ["M9", 212.625, 475.0], ["M9", 212.625, 479.0], ["M9", 220.825, 471.0], ["M9", 220.825, 475.0], ["M9", 220.825, 479.0], ["M9", 212.625, 521.0], ["M9", 212.625, 525.0], ["M9", 212.625, 529.0], ["M9", 220.825, 521.0], ["M9", 220.825, 525.0], ["M9", 220.825, 529.0], ["M9", 262.625, 21.0], ["M9", 262.625, 25.0], ["M9", 262.625, 29.0], ["M9", 270.825, 21.0], ["M9", 270.825, 25.0], ["M9", 270.825, 29.0], ["M9", 262.625, 71.0], ["M9", 262.625, 75.0], ["M9", 262.625, 79.0], ["M9", 270.825, 71.0], ["M9", 270.825, 75.0], ["M9", 270.825, 79.0], ["M9", 262.625, 121.0], ["M9", 262.625, 125.0], ["M9", 262.625, 129.0], ["M9", 270.825, 121.0], ["M9", 270.825, 125.0], ["M9", 270.825, 129.0], ["M9", 262.625, 171.0], ["M9", 262.625, 175.0], ["M9", 262.625, 179.0], ["M9", 270.825, 171.0], ["M9", 270.825, 175.0], ["M9", 270.825, 179.0], ["M9", 262.625, 221.0], ["M9", 262.625, 225.0], ["M9", 262.625, 229.0], ["M9", 270.825, 221.0], ["M9", 270.825, 225.0], ["M9", 270.825, 229.0], ["M9", 262.625, 271.0], ["M9", 262.625, 275.0], ["M9", 262.625, 279.0], ["M9", 270.825, 271.0], ["M9", 270.825, 275.0], ["M9", 270.825, 279.0], ["M9", 262.625, 321.0], ["M9", 262.625, 325.0], ["M9", 262.625, 329.0], ["M9", 270.825, 321.0], ["M9", 270.825, 325.0], ["M9", 270.825, 329.0], ["M9", 262.625, 371.0], ["M9", 262.625, 375.0], ["M9", 262.625, 379.0], ["M9", 270.825, 371.0], ["M9", 270.825, 375.0], ["M9", 270.825, 379.0], ["M9", 262.625, 421.0], ["M9", 262.625, 425.0], ["M9", 262.625, 429.0], ["M9", 270.825, 421.0], ["M9", 270.825, 425.0], ["M9", 270.825, 429.0], ["M9", 262.625, 471.0], ["M9", 262.625, 475.0], ["M9", 262.625, 479.0], ["M9", 270.825, 471.0], ["M9", 270.825, 475.0], ["M9", 270.825, 479.0], ["M9", 262.625, 521.0], ["M9", 262.625, 525.0], ["M9", 262.625, 529.0], ["M9", 270.825, 521.0], ["M9", 270.825, 525.0], ["M9", 270.825, 529.0], ["M9", 312.625, 21.0], ["M9", 312.625, 25.0], ["M9", 312.625, 29.0], ["M9", 320.825, 21.0], ["M9", 320.825, 25.0], ["M9", 320.825, 29.0], ["M9", 312.625, 71.0], ["M9", 312.625, 75.0], ["M9", 312.625, 79.0], ["M9", 320.825, 71.0], ["M9", 320.825, 75.0], ["M9", 320.825, 79.0], ["M9", 312.625, 121.0], ["M9", 312.625, 125.0], ["M9", 312.625, 129.0], ["M9", 320.825, 121.0], ["M9", 320.825, 125.0], ["M9", 320.825, 129.0], ["M9", 312.625, 171.0], ["M9", 312.625, 175.0], ["M9", 312.625, 179.0], ["M9", 320.825, 171.0], ["M9", 320.825, 175.0], ["M9", 320.825, 179.0], ["M9", 312.625, 221.0], ["M9", 312.625, 225.0], ["M9", 312.625, 229.0], ["M9", 320.825, 221.0], ["M9", 320.825, 225.0], ["M9", 320.825, 229.0], ["M9", 312.625, 271.0], ["M9", 312.625, 275.0], ["M9", 312.625, 279.0], ["M9", 320.825, 271.0], ["M9", 320.825, 275.0], ["M9", 320.825, 279.0], ["M9", 312.625, 321.0], ["M9", 312.625, 325.0], ["M9", 312.625, 329.0], ["M9", 320.825, 321.0], ["M9", 320.825, 325.0], ["M9", 320.825, 329.0], ["M9", 312.625, 371.0], ["M9", 312.625, 375.0], ["M9", 312.625, 379.0], ["M9", 320.825, 371.0], ["M9", 320.825, 375.0], ["M9", 320.825, 379.0], ["M9", 312.625, 421.0], ["M9", 312.625, 425.0], ["M9", 312.625, 429.0], ["M9", 320.825, 421.0], ["M9", 320.825, 425.0], ["M9", 320.825, 429.0], ["M9", 312.625, 471.0], ["M9", 312.625, 475.0], ["M9", 312.625, 479.0], ["M9", 320.825, 471.0], ["M9", 320.825, 475.0], ["M9", 320.825, 479.0], ["M9", 312.625, 521.0], ["M9", 312.625, 525.0], ["M9", 312.625, 529.0], ["M9", 320.825, 521.0], ["M9", 320.825, 525.0], ["M9", 320.825, 529.0], ["M9", 362.625, 21.0], ["M9", 362.625, 25.0], ["M9", 362.625, 29.0], ["M9", 370.825, 21.0], ["M9", 370.825, 25.0], ["M9", 370.825, 29.0], ["M9", 362.625, 71.0], ["M9", 362.625, 75.0], ["M9", 362.625, 79.0], ["M9", 370.825, 71.0], ["M9", 370.825, 75.0], ["M9", 370.825, 79.0], ["M9", 362.625, 121.0], ["M9", 362.625, 125.0], ["M9", 362.625, 129.0], ["M9", 370.825, 121.0], ["M9", 370.825, 125.0], ["M9", 370.825, 129.0], ["M9", 362.625, 171.0], ["M9", 362.625, 175.0], ["M9", 362.625, 179.0], ["M9", 370.825, 171.0], ["M9", 370.825, 175.0], ["M9", 370.825, 179.0], ["M9", 362.625, 221.0], ["M9", 362.625, 225.0], ["M9", 362.625, 229.0], ["M9", 370.825, 221.0], ["M9", 370.825, 225.0], ["M9", 370.825, 229.0], ["M9", 362.625, 271.0], ["M9", 362.625, 275.0], ["M9", 362.625, 279.0], ["M9", 370.825, 271.0], ["M9", 370.825, 275.0], ["M9", 370.825, 279.0], ["M9", 362.625, 321.0], ["M9", 362.625, 325.0], ["M9", 362.625, 329.0], ["M9", 370.825, 321.0], ["M9", 370.825, 325.0], ["M9", 370.825, 329.0], ["M9", 362.625, 371.0], ["M9", 362.625, 375.0], ["M9", 362.625, 379.0], ["M9", 370.825, 371.0], ["M9", 370.825, 375.0], ["M9", 370.825, 379.0], ["M9", 362.625, 421.0], ["M9", 362.625, 425.0], ["M9", 362.625, 429.0], ["M9", 370.825, 421.0], ["M9", 370.825, 425.0], ["M9", 370.825, 429.0], ["M9", 362.625, 471.0], ["M9", 362.625, 475.0], ["M9", 362.625, 479.0], ["M9", 370.825, 471.0], ["M9", 370.825, 475.0], ["M9", 370.825, 479.0], ["M9", 362.625, 521.0], ["M9", 362.625, 525.0], ["M9", 362.625, 529.0], ["M9", 370.825, 521.0], ["M9", 370.825, 525.0], ["M9", 370.825, 529.0]]
sources.VSS = [["M9", 16.725, 46.0], ["M9", 16.725, 50.0], ["M9", 16.725, 54.0], ["M9", 16.725, 96.0], ["M9", 16.725, 100.0], ["M9", 16.725, 104.0], ["M9", 16.725, 146.0], ["M9", 16.725, 150.0], ["M9", 16.725, 154.0], ["M9", 16.725, 196.0], ["M9", 16.725, 200.0], ["M9", 16.725, 204.0], ["M9", 16.725, 246.0], ["M9", 16.725, 250.0], ["M9", 16.725, 254.0], ["M9", 16.725, 296.0], ["M9", 16.725, 300.0], ["M9", 16.725, 304.0], ["M9", 16.725, 346.0], ["M9", 16.725, 350.0], ["M9", 16.725, 354.0], ["M9", 16.725, 396.0], ["M9", 16.725, 400.0], ["M9", 16.725, 404.0], ["M9", 16.725, 446.0], ["M9", 16.725, 450.0], ["M9", 16.725, 454.0], ["M9", 16.725, 496.0], ["M9", 16.725, 500.0], ["M9", 16.725, 504.0], ["M9", 16.725, 546.0], ["M9", 16.725, 550.0], ["M9", 16.725, 554.0], ["M9", 66.725, 46.0], ["M9", 66.725, 50.0], ["M9", 66.725, 54.0], ["M9", 66.725, 96.0], ["M9", 66.725, 100.0], ["M9", 66.725, 104.0], ["M9", 66.725, 146.0], ["M9", 66.725, 150.0], ["M9", 66.725, 154.0], ["M9", 66.725, 196.0], ["M9", 66.725, 200.0], ["M9", 66.725, 204.0], ["M9", 66.725, 246.0], ["M9", 66.725, 250.0], ["M9", 66.725, 254.0], ["M9", 66.725, 296.0], ["M9", 66.725, 300.0], ["M9", 66.725, 304.0], ["M9", 66.725, 346.0], ["M9", 66.725, 350.0], ["M9", 66.725, 354.0], ["M9", 66.725, 396.0], ["M9", 66.725, 400.0], ["M9", 66.725, 404.0], ["M9", 66.725, 446.0], ["M9", 66.725, 450.0], ["M9", 66.725, 454.0], ["M9", 66.725, 496.0], ["M9", 66.725, 500.0], ["M9", 66.725, 504.0], ["M9", 66.725, 546.0], ["M9", 66.725, 550.0], ["M9", 66.725, 554.0], ["M9", 116.725, 46.0], ["M9", 116.725, 50.0], ["M9", 116.725, 54.0], ["M9", 116.725, 96.0], ["M9", 116.725, 100.0], ["M9", 116.725, 104.0], ["M9", 116.725, 146.0], ["M9", 116.725, 150.0], ["M9", 116.725, 154.0], ["M9", 116.725, 196.0], ["M9", 116.725, 200.0], ["M9", 116.725, 204.0], ["M9", 116.725, 246.0], ["M9", 116.725, 250.0], ["M9", 116.725, 254.0], ["M9", 116.725, 296.0], ["M9", 116.725, 300.0], ["M9", 116.725, 304.0], ["M9", 116.725, 346.0], ["M9", 116.725, 350.0], ["M9", 116.725, 354.0], ["M9", 116.725, 396.0], ["M9", 116.725, 400.0], ["M9", 116.725, 404.0], ["M9", 116.725, 446.0], ["M9", 116.725, 450.0], ["M9", 116.725, 454.0], ["M9", 116.725, 496.0], ["M9", 116.725, 500.0], ["M9", 116.725, 504.0], ["M9", 116.725, 546.0], ["M9", 116.725, 550.0], ["M9", 116.725, 554.0], ["M9", 166.725, 46.0], ["M9", 166.725, 50.0], ["M9", 166.725, 54.0], ["M9", 166.725, 96.0], ["M9", 166.725, 100.0], ["M9", 166.725, 104.0], ["M9", 166.725, 146.0], ["M9", 166.725, 150.0], ["M9", 166.725, 154.0], ["M9", 166.725, 196.0], ["M9", 166.725, 200.0], ["M9", 166.725, 204.0], ["M9", 166.725, 246.0], ["M9", 166.725, 250.0], ["M9", 166.725, 254.0], ["M9", 166.725, 296.0], ["M9", 166.725, 300.0], ["M9", 166.725, 304.0], ["M9", 166.725, 346.0], ["M9", 166.725, 350.0], ["M9", 166.725, 354.0], ["M9", 166.725, 396.0], ["M9", 166.725, 400.0], ["M9", 166.725, 404.0], ["M9", 166.725, 446.0], ["M9", 166.725, 450.0], ["M9", 166.725, 454.0], ["M9", 166.725, 496.0], ["M9", 166.725, 500.0], ["M9", 166.725, 504.0], ["M9", 166.725, 546.0], ["M9", 166.725, 550.0], ["M9", 166.725, 554.0], ["M9", 216.725, 46.0], ["M9", 216.725, 50.0], ["M9", 216.725, 54.0], ["M9", 216.725, 96.0], ["M9", 216.725, 100.0], ["M9", 216.725, 104.0], ["M9", 216.725, 146.0], ["M9", 216.725, 150.0], ["M9", 216.725, 154.0], ["M9", 216.725, 196.0], ["M9", 216.725, 200.0], ["M9", 216.725, 204.0], ["M9", 216.725, 246.0], ["M9", 216.725, 250.0], ["M9", 216.725, 254.0], ["M9", 216.725, 296.0], ["M9", 216.725, 300.0], ["M9", 216.725, 304.0], ["M9", 216.725, 346.0], ["M9", 216.725, 350.0], ["M9", 216.725, 354.0], ["M9", 216.725, 396.0], ["M9", 216.725, 400.0], ["M9", 216.725, 404.0], ["M9", 216.725, 446.0], ["M9", 216.725, 450.0], ["M9", 216.725, 454.0], ["M9", 216.725, 496.0], ["M9", 216.725, 500.0], ["M9", 216.725, 504.0], ["M9", 216.725, 546.0], ["M9", 216.725, 550.0], ["M9", 216.725, 554.0], ["M9", 266.725, 46.0], ["M9", 266.725, 50.0], ["M9", 266.725, 54.0], ["M9", 266.725, 96.0], ["M9", 266.725, 100.0], ["M9", 266.725, 104.0], ["M9", 266.725, 146.0], ["M9", 266.725, 150.0], ["M9", 266.725, 154.0], ["M9", 266.725, 196.0], ["M9", 266.725, 200.0], ["M9", 266.725, 204.0], ["M9", 266.725, 246.0], ["M9", 266.725, 250.0], ["M9", 266.725, 254.0], ["M9", 266.725, 296.0], ["M9", 266.725, 300.0], ["M9", 266.725, 304.0], ["M9", 266.725, 346.0], ["M9", 266.725, 350.0], ["M9", 266.725, 354.0], ["M9", 266.725, 396.0], ["M9", 266.725, 400.0], ["M9", 266.725, 404.0], ["M9", 266.725, 446.0], ["M9", 266.725, 450.0], ["M9", 266.725, 454.0], ["M9", 266.725, 496.0], ["M9", 266.725, 500.0], ["M9", 266.725, 504.0], ["M9", 266.725, 546.0], ["M9", 266.725, 550.0], ["M9", 266.725, 554.0], ["M9", 316.725, 46.0], ["M9", 316.725, 50.0], ["M9", 316.725, 54.0], ["M9", 316.725, 96.0], ["M9", 316.725, 100.0], ["M9", 316.725, 104.0], ["M9", 316.725, 146.0], ["M9", 316.725, 150.0], ["M9", 316.725, 154.0], ["M9", 316.725, 196.0], ["M9", 316.725, 200.0], ["M9", 316.725, 204.0], ["M9", 316.725, 246.0], ["M9", 316.725, 250.0], ["M9", 316.725, 254.0], ["M9", 316.725, 296.0], ["M9", 316.725, 300.0], ["M9", 316.725, 304.0], ["M9", 316.725, 346.0], ["M9", 316.725, 350.0], ["M9", 316.725, 354.0], ["M9", 316.725, 396.0], ["M9", 316.725, 400.0], ["M9", 316.725, 404.0], ["M9", 316.725, 446.0], ["M9", 316.725, 450.0], ["M9", 316.725, 454.0], ["M9", 316.725, 496.0], ["M9", 316.725, 500.0], ["M9", 316.725, 504.0], ["M9", 316.725, 546.0], ["M9", 316.725, 550.0], ["M9", 316.725, 554.0], ["M9", 366.725, 46.0], ["M9", 366.725, 50.0], ["M9", 366.725, 54.0], ["M9", 366.725, 96.0], ["M9", 366.725, 100.0], ["M9", 366.725, 104.0], ["M9", 366.725, 146.0], ["M9", 366.725, 150.0], ["M9", 366.725, 154.0], ["M9", 366.725, 196.0], ["M9", 366.725, 200.0], ["M9", 366.725, 204.0], ["M9", 366.725, 246.0], ["M9", 366.725, 250.0], ["M9", 366.725, 254.0], ["M9", 366.725, 296.0], ["M9", 366.725, 300.0], ["M9", 366.725, 304.0], ["M9", 366.725, 346.0], ["M9", 366.725, 350.0], ["M9", 366.725, 354.0], ["M9", 366.725, 396.0], ["M9", 366.725, 400.0], ["M9", 366.725, 404.0], ["M9", 366.725, 446.0], ["M9", 366.725, 450.0], ["M9", 366.725, 454.0], ["M9", 366.725, 496.0], ["M9", 366.725, 500.0], ["M9", 366.725, 504.0], ["M9", 366.725, 546.0], ["M9", 366.725, 550.0], ["M9", 366.725, 554.0]]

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
