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

# Bump feed points, as the slice's power grid script (flow/hbp_slice/pdn.tcl)
# writes them for this outline. Bump columns stand 50 um apart, one on the
# lanes' centre line, and VDD and VSS bumps take turns 25 um apart up each
# column. Each pad feeds its own rail's M9 straps under it at three heights.
[power]
sources.VDD = [["M9", 9.682, 21.0], ["M9", 9.682, 25.0], ["M9", 9.682, 29.0], ["M9", 17.882, 21.0], ["M9", 17.882, 25.0], ["M9", 17.882, 29.0], ["M9", 9.682, 71.0], ["M9", 9.682, 75.0], ["M9", 9.682, 79.0], ["M9", 17.882, 71.0], ["M9", 17.882, 75.0], ["M9", 17.882, 79.0], ["M9", 9.682, 121.0], ["M9", 9.682, 125.0], ["M9", 9.682, 129.0], ["M9", 17.882, 121.0], ["M9", 17.882, 125.0], ["M9", 17.882, 129.0], ["M9", 9.682, 171.0], ["M9", 9.682, 175.0], ["M9", 9.682, 179.0], ["M9", 17.882, 171.0], ["M9", 17.882, 175.0], ["M9", 17.882, 179.0], ["M9", 9.682, 221.0], ["M9", 9.682, 225.0], ["M9", 9.682, 229.0], ["M9", 17.882, 221.0], ["M9", 17.882, 225.0], ["M9", 17.882, 229.0], ["M9", 9.682, 271.0], ["M9", 9.682, 275.0], ["M9", 9.682, 279.0], ["M9", 17.882, 271.0], ["M9", 17.882, 275.0], ["M9", 17.882, 279.0], ["M9", 9.682, 321.0], ["M9", 9.682, 325.0], ["M9", 9.682, 329.0], ["M9", 17.882, 321.0], ["M9", 17.882, 325.0], ["M9", 17.882, 329.0], ["M9", 9.682, 371.0], ["M9", 9.682, 375.0], ["M9", 9.682, 379.0], ["M9", 17.882, 371.0], ["M9", 17.882, 375.0], ["M9", 17.882, 379.0], ["M9", 9.682, 421.0], ["M9", 9.682, 425.0], ["M9", 9.682, 429.0], ["M9", 17.882, 421.0], ["M9", 17.882, 425.0], ["M9", 17.882, 429.0], ["M9", 9.682, 471.0], ["M9", 9.682, 475.0], ["M9", 9.682, 479.0], ["M9", 17.882, 471.0], ["M9", 17.882, 475.0], ["M9", 17.882, 479.0], ["M9", 9.682, 521.0], ["M9", 9.682, 525.0], ["M9", 9.682, 529.0], ["M9", 17.882, 521.0], ["M9", 17.882, 525.0], ["M9", 17.882, 529.0], ["M9", 59.682, 21.0], ["M9", 59.682, 25.0], ["M9", 59.682, 29.0], ["M9", 67.882, 21.0], ["M9", 67.882, 25.0], ["M9", 67.882, 29.0], ["M9", 59.682, 71.0], ["M9", 59.682, 75.0], ["M9", 59.682, 79.0], ["M9", 67.882, 71.0], ["M9", 67.882, 75.0], ["M9", 67.882, 79.0], ["M9", 59.682, 121.0], ["M9", 59.682, 125.0], ["M9", 59.682, 129.0], ["M9", 67.882, 121.0], ["M9", 67.882, 125.0], ["M9", 67.882, 129.0], ["M9", 59.682, 171.0], ["M9", 59.682, 175.0], ["M9", 59.682, 179.0], ["M9", 67.882, 171.0], ["M9", 67.882, 175.0], ["M9", 67.882, 179.0], ["M9", 59.682, 221.0], ["M9", 59.682, 225.0], ["M9", 59.682, 229.0], ["M9", 67.882, 221.0], ["M9", 67.882, 225.0], ["M9", 67.882, 229.0], ["M9", 59.682, 271.0], ["M9", 59.682, 275.0], ["M9", 59.682, 279.0], ["M9", 67.882, 271.0], ["M9", 67.882, 275.0], ["M9", 67.882, 279.0], ["M9", 59.682, 321.0], ["M9", 59.682, 325.0], ["M9", 59.682, 329.0], ["M9", 67.882, 321.0], ["M9", 67.882, 325.0], ["M9", 67.882, 329.0], ["M9", 59.682, 371.0], ["M9", 59.682, 375.0], ["M9", 59.682, 379.0], ["M9", 67.882, 371.0], ["M9", 67.882, 375.0], ["M9", 67.882, 379.0], ["M9", 59.682, 421.0], ["M9", 59.682, 425.0], ["M9", 59.682, 429.0], ["M9", 67.882, 421.0], ["M9", 67.882, 425.0], ["M9", 67.882, 429.0], ["M9", 59.682, 471.0], ["M9", 59.682, 475.0], ["M9", 59.682, 479.0], ["M9", 67.882, 471.0], ["M9", 67.882, 475.0], ["M9", 67.882, 479.0], ["M9", 59.682, 521.0], ["M9", 59.682, 525.0], ["M9", 59.682, 529.0], ["M9", 67.882, 521.0], ["M9", 67.882, 525.0], ["M9", 67.882, 529.0], ["M9", 109.682, 21.0], ["M9", 109.682, 25.0], ["M9", 109.682, 29.0], ["M9", 117.882, 21.0], ["M9", 117.882, 25.0], ["M9", 117.882, 29.0], ["M9", 109.682, 71.0], ["M9", 109.682, 75.0], ["M9", 109.682, 79.0], ["M9", 117.882, 71.0], ["M9", 117.882, 75.0], ["M9", 117.882, 79.0], ["M9", 109.682, 121.0], ["M9", 109.682, 125.0], ["M9", 109.682, 129.0], ["M9", 117.882, 121.0], ["M9", 117.882, 125.0], ["M9", 117.882, 129.0], ["M9", 109.682, 171.0], ["M9", 109.682, 175.0], ["M9", 109.682, 179.0], ["M9", 117.882, 171.0], ["M9", 117.882, 175.0], ["M9", 117.882, 179.0], ["M9", 109.682, 221.0], ["M9", 109.682, 225.0], ["M9", 109.682, 229.0], ["M9", 117.882, 221.0], ["M9", 117.882, 225.0], ["M9", 117.882, 229.0], ["M9", 109.682, 271.0], ["M9", 109.682, 275.0], ["M9", 109.682, 279.0], ["M9", 117.882, 271.0], ["M9", 117.882, 275.0], ["M9", 117.882, 279.0], ["M9", 109.682, 321.0], ["M9", 109.682, 325.0], ["M9", 109.682, 329.0], ["M9", 117.882, 321.0], ["M9", 117.882, 325.0], ["M9", 117.882, 329.0], ["M9", 109.682, 371.0], ["M9", 109.682, 375.0], ["M9", 109.682, 379.0], ["M9", 117.882, 371.0], ["M9", 117.882, 375.0], ["M9", 117.882, 379.0], ["M9", 109.682, 421.0], ["M9", 109.682, 425.0], ["M9", 109.682, 429.0], ["M9", 117.882, 421.0], ["M9", 117.882, 425.0], ["M9", 117.882, 429.0], ["M9", 109.682, 471.0], ["M9", 109.682, 475.0], ["M9", 109.682, 479.0], ["M9", 117.882, 471.0], ["M9", 117.882, 475.0], ["M9", 117.882, 479.0], ["M9", 109.682, 521.0], ["M9", 109.682, 525.0], ["M9", 109.682, 529.0], ["M9", 117.882, 521.0], ["M9", 117.882, 525.0], ["M9", 117.882, 529.0], ["M9", 159.682, 21.0], ["M9", 159.682, 25.0], ["M9", 159.682, 29.0], ["M9", 167.882, 21.0], ["M9", 167.882, 25.0], ["M9", 167.882, 29.0], ["M9", 159.682, 71.0], ["M9", 159.682, 75.0], ["M9", 159.682, 79.0], ["M9", 167.882, 71.0], ["M9", 167.882, 75.0], ["M9", 167.882, 79.0], ["M9", 159.682, 121.0], ["M9", 159.682, 125.0], ["M9", 159.682, 129.0], ["M9", 167.882, 121.0], ["M9", 167.882, 125.0], ["M9", 167.882, 129.0], ["M9", 159.682, 171.0], ["M9", 159.682, 175.0], ["M9", 159.682, 179.0], ["M9", 167.882, 171.0], ["M9", 167.882, 175.0], ["M9", 167.882, 179.0], ["M9", 159.682, 221.0], ["M9", 159.682, 225.0], ["M9", 159.682, 229.0], ["M9", 167.882, 221.0], ["M9", 167.882, 225.0], ["M9", 167.882, 229.0], ["M9", 159.682, 271.0], ["M9", 159.682, 275.0], ["M9", 159.682, 279.0], ["M9", 167.882, 271.0], ["M9", 167.882, 275.0], ["M9", 167.882, 279.0], ["M9", 159.682, 321.0], ["M9", 159.682, 325.0], ["M9", 159.682, 329.0], ["M9", 167.882, 321.0], ["M9", 167.882, 325.0], ["M9", 167.882, 329.0], ["M9", 159.682, 371.0], ["M9", 159.682, 375.0], ["M9", 159.682, 379.0], ["M9", 167.882, 371.0], ["M9", 167.882, 375.0], ["M9", 167.882, 379.0], ["M9", 159.682, 421.0], ["M9", 159.682, 425.0], ["M9", 159.682, 429.0], ["M9", 167.882, 421.0], ["M9", 167.882, 425.0], ["M9", 167.882, 429.0], ["M9", 159.682, 471.0], ["M9", 159.682, 475.0], ["M9", 159.682, 479.0], ["M9", 167.882, 471.0], ["M9", 167.882, 475.0], ["M9", 167.882, 479.0], ["M9", 159.682, 521.0], ["M9", 159.682, 525.0], ["M9", 159.682, 529.0], ["M9", 167.882, 521.0], ["M9", 167.882, 525.0], ["M9", 167.882, 529.0], ["M9", 209.682, 21.0], ["M9", 209.682, 25.0], ["M9", 209.682, 29.0], ["M9", 217.882, 21.0], ["M9", 217.882, 25.0], ["M9", 217.882, 29.0], ["M9", 209.682, 71.0], ["M9", 209.682, 75.0], ["M9", 209.682, 79.0], ["M9", 217.882, 71.0], ["M9", 217.882, 75.0], ["M9", 217.882, 79.0], ["M9", 209.682, 121.0], ["M9", 209.682, 125.0], ["M9", 209.682, 129.0], ["M9", 217.882, 121.0], ["M9", 217.882, 125.0], ["M9", 217.882, 129.0], ["M9", 209.682, 171.0], ["M9", 209.682, 175.0], ["M9", 209.682, 179.0], ["M9", 217.882, 171.0], ["M9", 217.882, 175.0], ["M9", 217.882, 179.0], ["M9", 209.682, 221.0], ["M9", 209.682, 225.0], ["M9", 209.682, 229.0], ["M9", 217.882, 221.0], ["M9", 217.882, 225.0], ["M9", 217.882, 229.0], ["M9", 209.682, 271.0], ["M9", 209.682, 275.0], ["M9", 209.682, 279.0], ["M9", 217.882, 271.0], ["M9", 217.882, 275.0], ["M9", 217.882, 279.0], ["M9", 209.682, 321.0], ["M9", 209.682, 325.0], ["M9", 209.682, 329.0], ["M9", 217.882, 321.0], ["M9", 217.882, 325.0], ["M9", 217.882, 329.0], ["M9", 209.682, 371.0], ["M9", 209.682, 375.0], ["M9", 209.682, 379.0], ["M9", 217.882, 371.0], ["M9", 217.882, 375.0], ["M9", 217.882, 379.0], ["M9", 209.682, 421.0], ["M9", 209.682, 425.0], ["M9", 209.682, 429.0], ["M9", 217.882, 421.0], ["M9", 217.882, 425.0], ["M9", 217.882, 429.0], ["M9", 209.682, 471.0], ["M9", 209.682, 475.0], ["M9", 209.682, 479.0], ["M9", 217.882, 471.0], ["M9", 217.882, 475.0], ["M9", 217.882, 479.0], ["M9", 209.682, 521.0], ["M9", 209.682, 525.0], ["M9", 209.682, 529.0], ["M9", 217.882, 521.0], ["M9", 217.882, 525.0], ["M9", 217.882, 529.0], ["M9", 259.682, 21.0], ["M9", 259.682, 25.0], ["M9", 259.682, 29.0], ["M9", 267.882, 21.0], ["M9", 267.882, 25.0], ["M9", 267.882, 29.0], ["M9", 259.682, 71.0], ["M9", 259.682, 75.0], ["M9", 259.682, 79.0], ["M9", 267.882, 71.0], ["M9", 267.882, 75.0], ["M9", 267.882, 79.0], ["M9", 259.682, 121.0], ["M9", 259.682, 125.0], ["M9", 259.682, 129.0], ["M9", 267.882, 121.0], ["M9", 267.882, 125.0], ["M9", 267.882, 129.0], ["M9", 259.682, 171.0], ["M9", 259.682, 175.0], ["M9", 259.682, 179.0], ["M9", 267.882, 171.0], ["M9", 267.882, 175.0], ["M9", 267.882, 179.0], ["M9", 259.682, 221.0], ["M9", 259.682, 225.0], ["M9", 259.682, 229.0], ["M9", 267.882, 221.0], ["M9", 267.882, 225.0], ["M9", 267.882, 229.0], ["M9", 259.682, 271.0], ["M9", 259.682, 275.0], ["M9", 259.682, 279.0], ["M9", 267.882, 271.0], ["M9", 267.882, 275.0], ["M9", 267.882, 279.0], ["M9", 259.682, 321.0], ["M9", 259.682, 325.0], ["M9", 259.682, 329.0], ["M9", 267.882, 321.0], ["M9", 267.882, 325.0], ["M9", 267.882, 329.0], ["M9", 259.682, 371.0], ["M9", 259.682, 375.0], ["M9", 259.682, 379.0], ["M9", 267.882, 371.0], ["M9", 267.882, 375.0], ["M9", 267.882, 379.0], ["M9", 259.682, 421.0], ["M9", 259.682, 425.0], ["M9", 259.682, 429.0], ["M9", 267.882, 421.0], ["M9", 267.882, 425.0], ["M9", 267.882, 429.0], ["M9", 259.682, 471.0], ["M9", 259.682, 475.0], ["M9", 259.682, 479.0], ["M9", 267.882, 471.0], ["M9", 267.882, 475.0], ["M9", 267.882, 479.0], ["M9", 259.682, 521.0], ["M9", 259.682, 525.0], ["M9", 259.682, 529.0], ["M9", 267.882, 521.0], ["M9", 267.882, 525.0], ["M9", 267.882, 529.0], ["M9", 309.682, 21.0], ["M9", 309.682, 25.0], ["M9", 309.682, 29.0], ["M9", 317.882, 21.0], ["M9", 317.882, 25.0], ["M9", 317.882, 29.0], ["M9", 309.682, 71.0], ["M9", 309.682, 75.0], ["M9", 309.682, 79.0], ["M9", 317.882, 71.0], ["M9", 317.882, 75.0], ["M9", 317.882, 79.0], ["M9", 309.682, 121.0], ["M9", 309.682, 125.0], ["M9", 309.682, 129.0], ["M9", 317.882, 121.0], ["M9", 317.882, 125.0], ["M9", 317.882, 129.0], ["M9", 309.682, 171.0], ["M9", 309.682, 175.0], ["M9", 309.682, 179.0], ["M9", 317.882, 171.0], ["M9", 317.882, 175.0], ["M9", 317.882, 179.0], ["M9", 309.682, 221.0], ["M9", 309.682, 225.0], ["M9", 309.682, 229.0], ["M9", 317.882, 221.0], ["M9", 317.882, 225.0], ["M9", 317.882, 229.0], ["M9", 309.682, 271.0], ["M9", 309.682, 275.0], ["M9", 309.682, 279.0], ["M9", 317.882, 271.0], ["M9", 317.882, 275.0], ["M9", 317.882, 279.0], ["M9", 309.682, 321.0], ["M9", 309.682, 325.0], ["M9", 309.682, 329.0], ["M9", 317.882, 321.0], ["M9", 317.882, 325.0], ["M9", 317.882, 329.0], ["M9", 309.682, 371.0], ["M9", 309.682, 375.0], ["M9", 309.682, 379.0], ["M9", 317.882, 371.0], ["M9", 317.882, 375.0], ["M9", 317.882, 379.0], ["M9", 309.682, 421.0], ["M9", 309.682, 425.0], ["M9", 309.682, 429.0], ["M9", 317.882, 421.0], ["M9", 317.882, 425.0], ["M9", 317.882, 429.0], ["M9", 309.682, 471.0], ["M9", 309.682, 475.0], ["M9", 309.682, 479.0], ["M9", 317.882, 471.0], ["M9", 317.882, 475.0], ["M9", 317.882, 479.0], ["M9", 309.682, 521.0], ["M9", 309.682, 525.0], ["M9", 309.682, 529.0], ["M9", 317.882, 521.0], ["M9", 317.882, 525.0], ["M9", 317.882, 529.0], ["M9", 359.682, 21.0], ["M9", 359.682, 25.0], ["M9", 359.682, 29.0], ["M9", 367.882, 21.0], ["M9", 367.882, 25.0], ["M9", 367.882, 29.0], ["M9", 359.682, 71.0], ["M9", 359.682, 75.0], ["M9", 359.682, 79.0], ["M9", 367.882, 71.0], ["M9", 367.882, 75.0], ["M9", 367.882, 79.0], ["M9", 359.682, 121.0], ["M9", 359.682, 125.0], ["M9", 359.682, 129.0], ["M9", 367.882, 121.0], ["M9", 367.882, 125.0], ["M9", 367.882, 129.0], ["M9", 359.682, 171.0], ["M9", 359.682, 175.0], ["M9", 359.682, 179.0], ["M9", 367.882, 171.0], ["M9", 367.882, 175.0], ["M9", 367.882, 179.0], ["M9", 359.682, 221.0], ["M9", 359.682, 225.0], ["M9", 359.682, 229.0], ["M9", 367.882, 221.0], ["M9", 367.882, 225.0], ["M9", 367.882, 229.0], ["M9", 359.682, 271.0], ["M9", 359.682, 275.0], ["M9", 359.682, 279.0], ["M9", 367.882, 271.0], ["M9", 367.882, 275.0], ["M9", 367.882, 279.0], ["M9", 359.682, 321.0], ["M9", 359.682, 325.0], ["M9", 359.682, 329.0], ["M9", 367.882, 321.0], ["M9", 367.882, 325.0], ["M9", 367.882, 329.0], ["M9", 359.682, 371.0], ["M9", 359.682, 375.0], ["M9", 359.682, 379.0], ["M9", 367.882, 371.0], ["M9", 367.882, 375.0], ["M9", 367.882, 379.0], ["M9", 359.682, 421.0], ["M9", 359.682, 425.0], ["M9", 359.682, 429.0], ["M9", 367.882, 421.0], ["M9", 367.882, 425.0], ["M9", 367.882, 429.0], ["M9", 359.682, 471.0], ["M9", 359.682, 475.0], ["M9", 359.682, 479.0], ["M9", 367.882, 471.0], ["M9", 367.882, 475.0], ["M9", 367.882, 479.0], ["M9", 359.682, 521.0], ["M9", 359.682, 525.0], ["M9", 359.682, 529.0], ["M9", 367.882, 521.0], ["M9", 367.882, 525.0], ["M9", 367.882, 529.0]]
sources.VSS = [["M9", 13.782, 46.0], ["M9", 13.782, 50.0], ["M9", 13.782, 54.0], ["M9", 13.782, 96.0], ["M9", 13.782, 100.0], ["M9", 13.782, 104.0], ["M9", 13.782, 146.0], ["M9", 13.782, 150.0], ["M9", 13.782, 154.0], ["M9", 13.782, 196.0], ["M9", 13.782, 200.0], ["M9", 13.782, 204.0], ["M9", 13.782, 246.0], ["M9", 13.782, 250.0], ["M9", 13.782, 254.0], ["M9", 13.782, 296.0], ["M9", 13.782, 300.0], ["M9", 13.782, 304.0], ["M9", 13.782, 346.0], ["M9", 13.782, 350.0], ["M9", 13.782, 354.0], ["M9", 13.782, 396.0], ["M9", 13.782, 400.0], ["M9", 13.782, 404.0], ["M9", 13.782, 446.0], ["M9", 13.782, 450.0], ["M9", 13.782, 454.0], ["M9", 13.782, 496.0], ["M9", 13.782, 500.0], ["M9", 13.782, 504.0], ["M9", 13.782, 546.0], ["M9", 13.782, 550.0], ["M9", 13.782, 554.0], ["M9", 63.782, 46.0], ["M9", 63.782, 50.0], ["M9", 63.782, 54.0], ["M9", 63.782, 96.0], ["M9", 63.782, 100.0], ["M9", 63.782, 104.0], ["M9", 63.782, 146.0], ["M9", 63.782, 150.0], ["M9", 63.782, 154.0], ["M9", 63.782, 196.0], ["M9", 63.782, 200.0], ["M9", 63.782, 204.0], ["M9", 63.782, 246.0], ["M9", 63.782, 250.0], ["M9", 63.782, 254.0], ["M9", 63.782, 296.0], ["M9", 63.782, 300.0], ["M9", 63.782, 304.0], ["M9", 63.782, 346.0], ["M9", 63.782, 350.0], ["M9", 63.782, 354.0], ["M9", 63.782, 396.0], ["M9", 63.782, 400.0], ["M9", 63.782, 404.0], ["M9", 63.782, 446.0], ["M9", 63.782, 450.0], ["M9", 63.782, 454.0], ["M9", 63.782, 496.0], ["M9", 63.782, 500.0], ["M9", 63.782, 504.0], ["M9", 63.782, 546.0], ["M9", 63.782, 550.0], ["M9", 63.782, 554.0], ["M9", 113.782, 46.0], ["M9", 113.782, 50.0], ["M9", 113.782, 54.0], ["M9", 113.782, 96.0], ["M9", 113.782, 100.0], ["M9", 113.782, 104.0], ["M9", 113.782, 146.0], ["M9", 113.782, 150.0], ["M9", 113.782, 154.0], ["M9", 113.782, 196.0], ["M9", 113.782, 200.0], ["M9", 113.782, 204.0], ["M9", 113.782, 246.0], ["M9", 113.782, 250.0], ["M9", 113.782, 254.0], ["M9", 113.782, 296.0], ["M9", 113.782, 300.0], ["M9", 113.782, 304.0], ["M9", 113.782, 346.0], ["M9", 113.782, 350.0], ["M9", 113.782, 354.0], ["M9", 113.782, 396.0], ["M9", 113.782, 400.0], ["M9", 113.782, 404.0], ["M9", 113.782, 446.0], ["M9", 113.782, 450.0], ["M9", 113.782, 454.0], ["M9", 113.782, 496.0], ["M9", 113.782, 500.0], ["M9", 113.782, 504.0], ["M9", 113.782, 546.0], ["M9", 113.782, 550.0], ["M9", 113.782, 554.0], ["M9", 163.782, 46.0], ["M9", 163.782, 50.0], ["M9", 163.782, 54.0], ["M9", 163.782, 96.0], ["M9", 163.782, 100.0], ["M9", 163.782, 104.0], ["M9", 163.782, 146.0], ["M9", 163.782, 150.0], ["M9", 163.782, 154.0], ["M9", 163.782, 196.0], ["M9", 163.782, 200.0], ["M9", 163.782, 204.0], ["M9", 163.782, 246.0], ["M9", 163.782, 250.0], ["M9", 163.782, 254.0], ["M9", 163.782, 296.0], ["M9", 163.782, 300.0], ["M9", 163.782, 304.0], ["M9", 163.782, 346.0], ["M9", 163.782, 350.0], ["M9", 163.782, 354.0], ["M9", 163.782, 396.0], ["M9", 163.782, 400.0], ["M9", 163.782, 404.0], ["M9", 163.782, 446.0], ["M9", 163.782, 450.0], ["M9", 163.782, 454.0], ["M9", 163.782, 496.0], ["M9", 163.782, 500.0], ["M9", 163.782, 504.0], ["M9", 163.782, 546.0], ["M9", 163.782, 550.0], ["M9", 163.782, 554.0], ["M9", 213.782, 46.0], ["M9", 213.782, 50.0], ["M9", 213.782, 54.0], ["M9", 213.782, 96.0], ["M9", 213.782, 100.0], ["M9", 213.782, 104.0], ["M9", 213.782, 146.0], ["M9", 213.782, 150.0], ["M9", 213.782, 154.0], ["M9", 213.782, 196.0], ["M9", 213.782, 200.0], ["M9", 213.782, 204.0], ["M9", 213.782, 246.0], ["M9", 213.782, 250.0], ["M9", 213.782, 254.0], ["M9", 213.782, 296.0], ["M9", 213.782, 300.0], ["M9", 213.782, 304.0], ["M9", 213.782, 346.0], ["M9", 213.782, 350.0], ["M9", 213.782, 354.0], ["M9", 213.782, 396.0], ["M9", 213.782, 400.0], ["M9", 213.782, 404.0], ["M9", 213.782, 446.0], ["M9", 213.782, 450.0], ["M9", 213.782, 454.0], ["M9", 213.782, 496.0], ["M9", 213.782, 500.0], ["M9", 213.782, 504.0], ["M9", 213.782, 546.0], ["M9", 213.782, 550.0], ["M9", 213.782, 554.0], ["M9", 263.782, 46.0], ["M9", 263.782, 50.0], ["M9", 263.782, 54.0], ["M9", 263.782, 96.0], ["M9", 263.782, 100.0], ["M9", 263.782, 104.0], ["M9", 263.782, 146.0], ["M9", 263.782, 150.0], ["M9", 263.782, 154.0], ["M9", 263.782, 196.0], ["M9", 263.782, 200.0], ["M9", 263.782, 204.0], ["M9", 263.782, 246.0], ["M9", 263.782, 250.0], ["M9", 263.782, 254.0], ["M9", 263.782, 296.0], ["M9", 263.782, 300.0], ["M9", 263.782, 304.0], ["M9", 263.782, 346.0], ["M9", 263.782, 350.0], ["M9", 263.782, 354.0], ["M9", 263.782, 396.0], ["M9", 263.782, 400.0], ["M9", 263.782, 404.0], ["M9", 263.782, 446.0], ["M9", 263.782, 450.0], ["M9", 263.782, 454.0], ["M9", 263.782, 496.0], ["M9", 263.782, 500.0], ["M9", 263.782, 504.0], ["M9", 263.782, 546.0], ["M9", 263.782, 550.0], ["M9", 263.782, 554.0], ["M9", 313.782, 46.0], ["M9", 313.782, 50.0], ["M9", 313.782, 54.0], ["M9", 313.782, 96.0], ["M9", 313.782, 100.0], ["M9", 313.782, 104.0], ["M9", 313.782, 146.0], ["M9", 313.782, 150.0], ["M9", 313.782, 154.0], ["M9", 313.782, 196.0], ["M9", 313.782, 200.0], ["M9", 313.782, 204.0], ["M9", 313.782, 246.0], ["M9", 313.782, 250.0], ["M9", 313.782, 254.0], ["M9", 313.782, 296.0], ["M9", 313.782, 300.0], ["M9", 313.782, 304.0], ["M9", 313.782, 346.0], ["M9", 313.782, 350.0], ["M9", 313.782, 354.0], ["M9", 313.782, 396.0], ["M9", 313.782, 400.0], ["M9", 313.782, 404.0], ["M9", 313.782, 446.0], ["M9", 313.782, 450.0], ["M9", 313.782, 454.0], ["M9", 313.782, 496.0], ["M9", 313.782, 500.0], ["M9", 313.782, 504.0], ["M9", 313.782, 546.0], ["M9", 313.782, 550.0], ["M9", 313.782, 554.0], ["M9", 363.782, 46.0], ["M9", 363.782, 50.0], ["M9", 363.782, 54.0], ["M9", 363.782, 96.0], ["M9", 363.782, 100.0], ["M9", 363.782, 104.0], ["M9", 363.782, 146.0], ["M9", 363.782, 150.0], ["M9", 363.782, 154.0], ["M9", 363.782, 196.0], ["M9", 363.782, 200.0], ["M9", 363.782, 204.0], ["M9", 363.782, 246.0], ["M9", 363.782, 250.0], ["M9", 363.782, 254.0], ["M9", 363.782, 296.0], ["M9", 363.782, 300.0], ["M9", 363.782, 304.0], ["M9", 363.782, 346.0], ["M9", 363.782, 350.0], ["M9", 363.782, 354.0], ["M9", 363.782, 396.0], ["M9", 363.782, 400.0], ["M9", 363.782, 404.0], ["M9", 363.782, 446.0], ["M9", 363.782, 450.0], ["M9", 363.782, 454.0], ["M9", 363.782, 496.0], ["M9", 363.782, 500.0], ["M9", 363.782, 504.0], ["M9", 363.782, 546.0], ["M9", 363.782, 550.0], ["M9", 363.782, 554.0]]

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
