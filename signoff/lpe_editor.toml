include = "signoff/lpe_editor.limits.toml"
design = "designs/lpe_editor.json"

[files]
synth = "build/lpe_editor/synth/lpe_editor.v"
def = "build/lpe_editor/final.def"
gds = "build/lpe_editor/final.gds"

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

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the editor's registers are 16-bit counters, so the upper half of the register port's read data is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "every editor register is a read-only counter, so a write is answered with an error and its data is never read"

[[allow]]
what = "unread_input"
names = ["hdr*_data[304]", "hdr*_data[305]", "hdr*_data[306]", "hdr*_data[307]", "hdr*_data[308]", "hdr*_data[309]", "hdr*_data[310]", "hdr*_data[311]", "hdr*_data[312]", "hdr*_data[313]", "hdr*_data[314]", "hdr*_data[315]", "hdr*_data[316]", "hdr*_data[317]", "hdr*_data[318]", "hdr*_data[319]", "hdr*_data[320]", "hdr*_data[321]", "hdr*_data[322]", "hdr*_data[323]", "hdr*_data[324]", "hdr*_data[325]", "hdr*_data[326]", "hdr*_data[327]", "hdr*_data[328]", "hdr*_data[329]", "hdr*_data[330]", "hdr*_data[331]", "hdr*_data[332]", "hdr*_data[333]", "hdr*_data[334]", "hdr*_data[335]", "hdr*_data[336]", "hdr*_data[337]", "hdr*_data[338]", "hdr*_data[339]", "hdr*_data[340]", "hdr*_data[341]", "hdr*_data[342]", "hdr*_data[343]", "hdr*_data[344]", "hdr*_data[345]", "hdr*_data[346]", "hdr*_data[347]", "hdr*_data[348]", "hdr*_data[349]", "hdr*_data[350]", "hdr*_data[351]", "hdr*_data[352]", "hdr*_data[353]", "hdr*_data[354]", "hdr*_data[355]", "hdr*_data[356]", "hdr*_data[357]", "hdr*_data[358]", "hdr*_data[359]", "hdr*_data[360]", "hdr*_data[361]", "hdr*_data[362]", "hdr*_data[363]", "hdr*_data[364]", "hdr*_data[365]", "hdr*_data[366]", "hdr*_data[367]"]
reason = "header bytes 38 to 45 carry data only in the final revision; the header pins are sized for it, and base headers are at most 38 bytes"
