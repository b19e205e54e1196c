include = "signoff/txc_tile.limits.toml"
design = "designs/txc_tile.json"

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
# Half of each port's clock period on either side, written in whole ps in the constraints, hence 49.9%.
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
