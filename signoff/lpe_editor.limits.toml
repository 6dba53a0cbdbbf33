# editor partition; limits from the specification
kind = "block"
kit = "asap7"
# planned size, corrected from the first synthesis; the size check allows 1.5 times
cells = 30700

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
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 13261
max = 13262

[[goal]]
figure = "die_width_um"
min = 69.758
max = 69.778

[[goal]]
figure = "die_height_um"
min = 190.070
max = 190.090
