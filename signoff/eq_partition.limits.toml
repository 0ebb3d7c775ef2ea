kind = "block"
kit = "asap7"
# planned size at MAC_COLUMNS = 4, as first synthesized (Rewa-EQ specification, section Floorplan)
cells = 132000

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

[limits]
ir_drop_pct = 0.8

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 2.8, fakeram7_64x256 = 2.2 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# frozen outline, 242.244 x 231.120 um
[[goal]]
figure = "die_area_um2"
max = 55990
