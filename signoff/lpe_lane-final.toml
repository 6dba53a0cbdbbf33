include = "signoff/lpe_lane.limits.toml"
design = "designs/lpe_lane-final.json"

# final revision in the outline, pins and ports of the base layout
[frozen]
start = "build/lpe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[files]
synth = "build/final/layout/lpe_lane/synth/lpe_lane.v"
def = "build/final/layout/lpe_lane/final.def"
gds = "build/final/layout/lpe_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpe_lane/func.sdc", "constraints/lpe_lane/clocks.sdc", "constraints/lpe_lane/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_lane/shift.sdc", "constraints/lpe_lane/clocks.sdc", "constraints/lpe_lane/ports.sdc"]

# port budgets (Timing budgets, section Lane)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "desc_*"
input_ns = [0.005, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "hdr_*"
input_ns = [0.015, 0.4]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"
