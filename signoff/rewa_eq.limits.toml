kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["tone_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["ch_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "bist", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.6

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_tones_per_us"
min = 91.7

[[goal]]
figure = "bench_latency_cycles"
max = 3072

# frozen outline, 1,083.024 x 541.62 um
[[goal]]
figure = "die_area_um2"
max = 586600
