include = "signoff/lpe_lane.limits.toml"
design = "designs/lpe_lane.json"

[files]
synth = "build/lpe_lane/synth/lpe_lane.v"
def = "build/lpe_lane/final.def"
gds = "build/lpe_lane/final.gds"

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[120]", "cfg_wdata[121]", "cfg_wdata[122]", "cfg_wdata[123]", "cfg_wdata[124]", "cfg_wdata[125]", "cfg_wdata[126]", "cfg_wdata[127]"]
reason = "a table entry carries at most 120 data bits and the lane makes its own check bits, so the top byte of the register port's write data is not read"

[[allow]]
what = "unread_input"
names = ["desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "the flow hash feeds only the entropy label of the final revision"

[[allow]]
what = "unread_input"
names = ["desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]"]
reason = "the uniform traffic class is mapped from the three precedence bits of the IP TOS (DSCP[5:3]) alone, so the lower TOS bits are not read"

