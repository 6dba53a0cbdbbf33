# top level; limits from the specification
kind = "block"
kit = "asap7"
# planned size, corrected from the first synthesis; the size check allows 1.5 times
cells = 19100

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pb*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# 3% per rail, shared between the levels: 0.6% in each partition, 2.4% in the top
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 0.84

# outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 124001
max = 124003

[[goal]]
figure = "die_width_um"
min = 497.990
max = 498.010

[[goal]]
figure = "die_height_um"
min = 248.990
max = 249.010
