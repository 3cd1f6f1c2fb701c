# hbp_slice: top level with the crossbar and registers; lanes and scheduler are hardened blocks
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_ingress_segments_per_kcycle"
min = 990

[[goal]]
figure = "bench_egress_segments_per_kcycle"
min = 990

[[goal]]
figure = "bench_return_latency_cycles"
max = 9

# Outline at RTL freeze: four lanes and the scheduler at their utilization, channels of at most 12 um and the crossbar column, 1.4 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 227500
