include = "signoff/lpe_editor.limits.toml"
design = "designs/lpe_editor-final.json"

# final revision in the outline, pins and ports of the base layout
[frozen]
start = "build/lpe_editor/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[files]
synth = "build/final/layout/lpe_editor/synth/lpe_editor.v"
def = "build/final/layout/lpe_editor/final.def"
gds = "build/final/layout/lpe_editor/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpe_editor/func.sdc", "constraints/lpe_editor/clocks.sdc", "constraints/lpe_editor/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpe_editor/shift.sdc", "constraints/lpe_editor/clocks.sdc", "constraints/lpe_editor/ports.sdc"]

# port budgets (Timing budgets, section Editor)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hdr*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pb*"
input_ns = [0.1, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "mac*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "cfg_*"
input_ns = [0.005, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.4]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"
