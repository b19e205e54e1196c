include = "signoff/txc_tile.limits.toml"
design = "designs/txc_tile.json"
# The constraint audits of the routed tile take 40 to 47 minutes a mode, close to the hour that the default patience
# of 3 allows, so every time-out is six times its base.
patience = 6

[files]
synth = "build/flow/txc_tile/synth/netlist.v"
def = "build/flow/txc_tile/6_final.def"
gds = "build/flow/txc_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txc_tile_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/txc_tile_mbist.sdc"]

# PORT BUDGETS
# The top takes 550 ps of the feed and line port paths (66.0%) and 500 ps of the line data (60.0%), because the
# east tiles stand far from the spine's west end. Scan ports keep a nominal 83 ps (9.96%) in functional and MBIST
# mode, and tile_id is tied at the top. Each bound is written in whole ps in the constraints, hence the .9.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 9.9]
output_pct = [0, 9.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tile_id*"
modes = ["func", "mbist"]
input_pct = [0, 0]
output_pct = [0, 0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_data*"
modes = ["func", "mbist"]
input_pct = [0, 59.9]
output_pct = [0, 59.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_addr*"
modes = ["func", "mbist"]
input_pct = [0, 59.9]
output_pct = [0, 59.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_strb*"
modes = ["func", "mbist"]
input_pct = [0, 59.9]
output_pct = [0, 59.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_last"
modes = ["func", "mbist"]
input_pct = [0, 59.9]
output_pct = [0, 59.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "feed_*"
modes = ["func", "mbist"]
input_pct = [0, 65.9]
output_pct = [0, 65.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
modes = ["func", "mbist"]
input_pct = [0, 65.9]
output_pct = [0, 65.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_*"
modes = ["func", "mbist"]
input_pct = [0, 65.9]
output_pct = [0, 65.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_pct = [0, 65.9]
output_pct = [0, 65.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Other ports: half of the period of their clock.
[[timing.port]]
name = "*"
input_pct = [0, 49.9]
output_pct = [0, 49.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
# The Liberty copies keep the kit's timing and drop its power groups, because each SRAM's power
# for IR is the specification's figure.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/flow/macros/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/flow/macros/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/flow/macros/fakeram7_256x32.lib" }
model = ["tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets at the pins, each taken only by its local reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.read_request_q", "u_ring_stop.write_request_q"]
reason = "ring stop requests from ring_clk, synchronized on clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.read_ack_q", "u_ring_stop.write_ack_q"]
reason = "ring stop acknowledges from clk, synchronized on ring_clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.write_addr_q", "u_ring_stop.write_data_q", "u_ring_stop.hold_q"]
reason = "held while the synchronized request or acknowledge that qualifies them is pending"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied to the tile's number at the top and never changes"
