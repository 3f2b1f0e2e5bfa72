# atu_top: the translator, with its four slices as hardened blocks
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "med*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[goal]]
figure = "bench_translations_per_kcycle"
min = 4000

[[goal]]
figure = "bench_hit_latency_max"
max = 12

[[goal]]
figure = "bench_miss_latency_max"
max = 16

# Outline from the slice row at 54% and the strip that its wiring needs
[[goal]]
figure = "die_area_um2"
max = 100000
