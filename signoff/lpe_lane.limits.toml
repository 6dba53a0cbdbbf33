# lane partition, placed four times; limits from the specification
kind = "block"
kit = "asap7"
# planned size, corrected from the first synthesis; the size check allows 1.5 times
cells = 13400

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# 3% per rail, shared between the levels: 0.6% in each partition, 2.4% in the top
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 7.0 }

# outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 20091
max = 20092

[[goal]]
figure = "die_width_um"
min = 192.770
max = 192.790

[[goal]]
figure = "die_height_um"
min = 104.210
max = 104.230
