include = ["signoff/bootes_lpe.limits.toml", "signoff/bootes_lpe.feed.toml"]
design = "designs/bootes_lpe.json"
# the top with its partitions takes longer than one level in every tool
patience = 3

[files]
synth = "build/bootes_lpe/synth/bootes_lpe.v"
def = "build/bootes_lpe/final.def"
gds = "build/bootes_lpe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bootes_lpe/func.sdc", "constraints/bootes_lpe/clocks.sdc", "constraints/bootes_lpe/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bootes_lpe/shift.sdc", "constraints/bootes_lpe/clocks.sdc", "constraints/bootes_lpe/ports.sdc"]

# budgets that the specification leaves open, for scan ports in func, every port in shift
# and the drivers of clocks and resets (Timing budgets, sections Scan ports and Top)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3808]
output_ns = [0.0, 0.3808]

[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "pb*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "mac*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# hardened partitions
[[macro]]
name = "lpe_lane"
lef = "build/views/lpe_lane.lef"
gds = "build/lpe_lane/final.gds"
lib = { slow = "build/views/lpe_lane_slow.lib", typical = "build/views/lpe_lane_typical.lib", fast = "build/views/lpe_lane_fast.lib" }

[[macro]]
name = "lpe_editor"
lef = "build/views/lpe_editor.lef"
gds = "build/lpe_editor/final.gds"
lib = { slow = "build/views/lpe_editor_slow.lib", typical = "build/views/lpe_editor_typical.lib", fast = "build/views/lpe_editor_fast.lib" }

# SRAMs inside the lanes
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized by lpe_reset_sync on every clock that it resets"

# the editor's counters are 16 bits wide, and the upper half of its read data is 0
[[crossing]]
scheme = "static"
from = ["u_editor.cfg_rdata"]
to = ["u_ring_editor.u_access.data_q"]
reason = "cfg_rdata[31:16] of the editor are tied to 0, since its counters are 16 bits wide, so its timing view gives them no clock; the ring node loads them after the synchronized request as the other bits"

# ring node handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_*.request", "u_ring_*.u_access.acknowledge"]
reason = "request and acknowledge of the four-phase handshake between each ring node and its core half, through lpe_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring_*.words*"]
reason = "the buffered frame is held while the request is high, and the core half loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_*.u_access.data_q*", "u_ring_*.u_access.response_error"]
reason = "read data and status are held while the acknowledge is high, and the ring side loads them only after the synchronized acknowledge"
