include = "signoff/yawl_dlog.limits.toml"
name = "yawl_dlog-eco"
design = "design.json"
patience = 4

# another stage's database can be judged with -D layout=NAME
[vars]
layout = "6_final"

# The ECO starts from the frozen routed database and keeps the frozen design's synthesized netlist.
[files]
synth = "build/flow/results/asap7/yawl_dlog/base/1_2_yosys.v"
odb = "build/eco/flow/results/asap7/yawl_dlog/base/$layout.odb"
gds = "build/eco/flow/results/asap7/yawl_dlog/base/6_final.gds"

# updated kit, written by make eco-kit
[[corner]]
name = "SS"
role = "slow"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_SS_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_TT_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/eco/kit/lib/asap7sc7p5t_*_FF_*"]
rcx = "build/eco/kit/rcx_patterns.rules"

# Placement is not kept, because the ECO legalizes around resized cells. Signals stop at M7, so V7
# to M9 carry only the grid. A macro can't move without its via stacks, which lie on these layers,
# or without losing the grid, which the macros check judges.
[frozen]
start = "build/flow/results/asap7/yawl_dlog/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the kit update is taken by an ECO on the frozen routed design, which keeps macros, pins, outline and grid"

# at most 20% of the frozen design's standard cells added, removed or resized
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interfaces.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan stage and chains stitched after global placement"

[power]
workload = "test=workload"

# the project's own budgets: scan ports, and the functional ports while shifting
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["wr_coh_*", "wr_dma_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["log_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hoff_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[coverage.exclude]]
module = "dlog_drain"
text = ["default: begin"]
reason = "the ten states of the drain use codes 0 to 9 and every transition names one of them, so no input leads to an unused state code"

[[coverage.exclude]]
module = "dlog_ring_writer"
text = ["cfg_ring_size_log2 > 5'd20 ? 5'd20"]
reason = "dlog_csr stores RING_SIZE values above 20 as 20 in the core copy, so the ring writer never receives a size above 20"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through dlog_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both reset pins straight to their domains, so the tester controls every flop"

[[crossing]]
scheme = "synchroniser"
from = ["regring.cfg_req", "regring.copy_ack", "regring.cnt_ack", "csr.cfg_ack", "csr.copy_all", "csr.cnt_req"]
reason = "requests and acknowledges of the configuration, full-copy and counter handshakes, each into a dlog_sync"

[[crossing]]
scheme = "qualified"
from = ["regring.cfg_held_index", "regring.cfg_held_data", "csr.cnt_held_index", "csr.cnt_held_data"]
reason = "held data of the four-phase handshakes, stable while the request is high and captured behind a clock gate that the synchronized request opens"
