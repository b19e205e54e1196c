include = "signoff/txc_top.limits.toml"
design = "design.json"
# The constraint audits of the routed top take over an hour each (func at SS had not ended after 60 minutes at the
# default patience of 3), so every time-out is eight times its base.
patience = 8

# The tile's hand-off views: those of the routed tile. The early run of the placed top reads the placed tile's
# abstract instead (-D tile_views=build/flow/txc_tile).
[vars]
tile_views = "build/flow/txc_tile/views"

[files]
synth = "build/flow/txc_top/synth/netlist.v"
def = "build/flow/txc_top/6_final.def"
gds = "build/flow/txc_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/txc_top_mbist.sdc"]

# TEST-MODE RING CLOCK
# The tiles' timing model keeps their ring registers' ring_clk pins, so the test modes define ring_clk too.
[[timing.clock]]
name = "ring_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORT BUDGETS
# Scan ports carry data only in shift; in the functional modes they keep a nominal 83 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 9.9]
output_pct = [0, 9.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Other ports: half of the period of their clock, written in whole ps in the constraints, hence 49.9%.
[[timing.port]]
name = "*"
input_pct = [0, 49.9]
output_pct = [0, 49.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# POWER
# The bumps feed the grid: a 50 um grid from (25, 25) over the whole die, VDD and VSS alternating like a chessboard,
# each at three points of its own net's M9 strap under the pad (scripts/bump_sources.py writes and checks this list).
[power]
sources.VDD = [["M9", 22.2, 19.0], ["M9", 22.2, 25.0], ["M9", 22.2, 31.0], ["M9", 22.2, 119.0], ["M9", 22.2, 125.0], ["M9", 22.2, 131.0], ["M9", 22.2, 219.0], ["M9", 22.2, 225.0], ["M9", 22.2, 231.0], ["M9", 22.2, 319.0], ["M9", 22.2, 325.0], ["M9", 22.2, 331.0], ["M9", 22.2, 419.0], ["M9", 22.2, 425.0], ["M9", 22.2, 431.0], ["M9", 72.2, 69.0], ["M9", 72.2, 75.0], ["M9", 72.2, 81.0], ["M9", 72.2, 169.0], ["M9", 72.2, 175.0], ["M9", 72.2, 181.0], ["M9", 72.2, 269.0], ["M9", 72.2, 275.0], ["M9", 72.2, 281.0], ["M9", 72.2, 369.0], ["M9", 72.2, 375.0], ["M9", 72.2, 381.0], ["M9", 122.2, 19.0], ["M9", 122.2, 25.0], ["M9", 122.2, 31.0], ["M9", 122.2, 119.0], ["M9", 122.2, 125.0], ["M9", 122.2, 131.0], ["M9", 122.2, 219.0], ["M9", 122.2, 225.0], ["M9", 122.2, 231.0], ["M9", 122.2, 319.0], ["M9", 122.2, 325.0], ["M9", 122.2, 331.0], ["M9", 122.2, 419.0], ["M9", 122.2, 425.0], ["M9", 122.2, 431.0], ["M9", 172.2, 69.0], ["M9", 172.2, 75.0], ["M9", 172.2, 81.0], ["M9", 172.2, 169.0], ["M9", 172.2, 175.0], ["M9", 172.2, 181.0], ["M9", 172.2, 269.0], ["M9", 172.2, 275.0], ["M9", 172.2, 281.0], ["M9", 172.2, 369.0], ["M9", 172.2, 375.0], ["M9", 172.2, 381.0], ["M9", 222.2, 19.0], ["M9", 222.2, 25.0], ["M9", 222.2, 31.0], ["M9", 222.2, 119.0], ["M9", 222.2, 125.0], ["M9", 222.2, 131.0], ["M9", 222.2, 219.0], ["M9", 222.2, 225.0], ["M9", 222.2, 231.0], ["M9", 222.2, 319.0], ["M9", 222.2, 325.0], ["M9", 222.2, 331.0], ["M9", 222.2, 419.0], ["M9", 222.2, 425.0], ["M9", 222.2, 431.0], ["M9", 272.2, 69.0], ["M9", 272.2, 75.0], ["M9", 272.2, 81.0], ["M9", 272.2, 169.0], ["M9", 272.2, 175.0], ["M9", 272.2, 181.0], ["M9", 272.2, 269.0], ["M9", 272.2, 275.0], ["M9", 272.2, 281.0], ["M9", 272.2, 369.0], ["M9", 272.2, 375.0], ["M9", 272.2, 381.0], ["M9", 322.2, 19.0], ["M9", 322.2, 25.0], ["M9", 322.2, 31.0], ["M9", 322.2, 119.0], ["M9", 322.2, 125.0], ["M9", 322.2, 131.0], ["M9", 322.2, 219.0], ["M9", 322.2, 225.0], ["M9", 322.2, 231.0], ["M9", 322.2, 319.0], ["M9", 322.2, 325.0], ["M9", 322.2, 331.0], ["M9", 322.2, 419.0], ["M9", 322.2, 425.0], ["M9", 322.2, 431.0], ["M9", 372.2, 69.0], ["M9", 372.2, 75.0], ["M9", 372.2, 81.0], ["M9", 372.2, 169.0], ["M9", 372.2, 175.0], ["M9", 372.2, 181.0], ["M9", 372.2, 269.0], ["M9", 372.2, 275.0], ["M9", 372.2, 281.0], ["M9", 372.2, 369.0], ["M9", 372.2, 375.0], ["M9", 372.2, 381.0], ["M9", 422.2, 19.0], ["M9", 422.2, 25.0], ["M9", 422.2, 31.0], ["M9", 422.2, 119.0], ["M9", 422.2, 125.0], ["M9", 422.2, 131.0], ["M9", 422.2, 219.0], ["M9", 422.2, 225.0], ["M9", 422.2, 231.0], ["M9", 422.2, 319.0], ["M9", 422.2, 325.0], ["M9", 422.2, 331.0], ["M9", 422.2, 419.0], ["M9", 422.2, 425.0], ["M9", 422.2, 431.0], ["M9", 472.2, 69.0], ["M9", 472.2, 75.0], ["M9", 472.2, 81.0], ["M9", 472.2, 169.0], ["M9", 472.2, 175.0], ["M9", 472.2, 181.0], ["M9", 472.2, 269.0], ["M9", 472.2, 275.0], ["M9", 472.2, 281.0], ["M9", 472.2, 369.0], ["M9", 472.2, 375.0], ["M9", 472.2, 381.0], ["M9", 522.2, 19.0], ["M9", 522.2, 25.0], ["M9", 522.2, 31.0], ["M9", 522.2, 119.0], ["M9", 522.2, 125.0], ["M9", 522.2, 131.0], ["M9", 522.2, 219.0], ["M9", 522.2, 225.0], ["M9", 522.2, 231.0], ["M9", 522.2, 319.0], ["M9", 522.2, 325.0], ["M9", 522.2, 331.0], ["M9", 522.2, 419.0], ["M9", 522.2, 425.0], ["M9", 522.2, 431.0], ["M9", 572.2, 69.0], ["M9", 572.2, 75.0], ["M9", 572.2, 81.0], ["M9", 572.2, 169.0], ["M9", 572.2, 175.0], ["M9", 572.2, 181.0], ["M9", 572.2, 269.0], ["M9", 572.2, 275.0], ["M9", 572.2, 281.0], ["M9", 572.2, 369.0], ["M9", 572.2, 375.0], ["M9", 572.2, 381.0], ["M9", 622.2, 19.0], ["M9", 622.2, 25.0], ["M9", 622.2, 31.0], ["M9", 622.2, 119.0], ["M9", 622.2, 125.0], ["M9", 622.2, 131.0], ["M9", 622.2, 219.0], ["M9", 622.2, 225.0], ["M9", 622.2, 231.0], ["M9", 622.2, 319.0], ["M9", 622.2, 325.0], ["M9", 622.2, 331.0], ["M9", 622.2, 419.0], ["M9", 622.2, 425.0], ["M9", 622.2, 431.0], ["M9", 672.2, 69.0], ["M9", 672.2, 75.0], ["M9", 672.2, 81.0], ["M9", 672.2, 169.0], ["M9", 672.2, 175.0], ["M9", 672.2, 181.0], ["M9", 672.2, 269.0], ["M9", 672.2, 275.0], ["M9", 672.2, 281.0], ["M9", 672.2, 369.0], ["M9", 672.2, 375.0], ["M9", 672.2, 381.0], ["M9", 722.2, 19.0], ["M9", 722.2, 25.0], ["M9", 722.2, 31.0], ["M9", 722.2, 119.0], ["M9", 722.2, 125.0], ["M9", 722.2, 131.0], ["M9", 722.2, 219.0], ["M9", 722.2, 225.0], ["M9", 722.2, 231.0], ["M9", 722.2, 319.0], ["M9", 722.2, 325.0], ["M9", 722.2, 331.0], ["M9", 722.2, 419.0], ["M9", 722.2, 425.0], ["M9", 722.2, 431.0], ["M9", 772.2, 69.0], ["M9", 772.2, 75.0], ["M9", 772.2, 81.0], ["M9", 772.2, 169.0], ["M9", 772.2, 175.0], ["M9", 772.2, 181.0], ["M9", 772.2, 269.0], ["M9", 772.2, 275.0], ["M9", 772.2, 281.0], ["M9", 772.2, 369.0], ["M9", 772.2, 375.0], ["M9", 772.2, 381.0], ["M9", 822.2, 19.0], ["M9", 822.2, 25.0], ["M9", 822.2, 31.0], ["M9", 822.2, 119.0], ["M9", 822.2, 125.0], ["M9", 822.2, 131.0], ["M9", 822.2, 219.0], ["M9", 822.2, 225.0], ["M9", 822.2, 231.0], ["M9", 822.2, 319.0], ["M9", 822.2, 325.0], ["M9", 822.2, 331.0], ["M9", 822.2, 419.0], ["M9", 822.2, 425.0], ["M9", 822.2, 431.0], ["M9", 872.2, 69.0], ["M9", 872.2, 75.0], ["M9", 872.2, 81.0], ["M9", 872.2, 169.0], ["M9", 872.2, 175.0], ["M9", 872.2, 181.0], ["M9", 872.2, 269.0], ["M9", 872.2, 275.0], ["M9", 872.2, 281.0], ["M9", 872.2, 369.0], ["M9", 872.2, 375.0], ["M9", 872.2, 381.0]]
sources.VSS = [["M9", 27.8, 69.0], ["M9", 27.8, 75.0], ["M9", 27.8, 81.0], ["M9", 27.8, 169.0], ["M9", 27.8, 175.0], ["M9", 27.8, 181.0], ["M9", 27.8, 269.0], ["M9", 27.8, 275.0], ["M9", 27.8, 281.0], ["M9", 27.8, 369.0], ["M9", 27.8, 375.0], ["M9", 27.8, 381.0], ["M9", 77.8, 19.0], ["M9", 77.8, 25.0], ["M9", 77.8, 31.0], ["M9", 77.8, 119.0], ["M9", 77.8, 125.0], ["M9", 77.8, 131.0], ["M9", 77.8, 219.0], ["M9", 77.8, 225.0], ["M9", 77.8, 231.0], ["M9", 77.8, 319.0], ["M9", 77.8, 325.0], ["M9", 77.8, 331.0], ["M9", 77.8, 419.0], ["M9", 77.8, 425.0], ["M9", 77.8, 431.0], ["M9", 127.8, 69.0], ["M9", 127.8, 75.0], ["M9", 127.8, 81.0], ["M9", 127.8, 169.0], ["M9", 127.8, 175.0], ["M9", 127.8, 181.0], ["M9", 127.8, 269.0], ["M9", 127.8, 275.0], ["M9", 127.8, 281.0], ["M9", 127.8, 369.0], ["M9", 127.8, 375.0], ["M9", 127.8, 381.0], ["M9", 177.8, 19.0], ["M9", 177.8, 25.0], ["M9", 177.8, 31.0], ["M9", 177.8, 119.0], ["M9", 177.8, 125.0], ["M9", 177.8, 131.0], ["M9", 177.8, 219.0], ["M9", 177.8, 225.0], ["M9", 177.8, 231.0], ["M9", 177.8, 319.0], ["M9", 177.8, 325.0], ["M9", 177.8, 331.0], ["M9", 177.8, 419.0], ["M9", 177.8, 425.0], ["M9", 177.8, 431.0], ["M9", 227.8, 69.0], ["M9", 227.8, 75.0], ["M9", 227.8, 81.0], ["M9", 227.8, 169.0], ["M9", 227.8, 175.0], ["M9", 227.8, 181.0], ["M9", 227.8, 269.0], ["M9", 227.8, 275.0], ["M9", 227.8, 281.0], ["M9", 227.8, 369.0], ["M9", 227.8, 375.0], ["M9", 227.8, 381.0], ["M9", 277.8, 19.0], ["M9", 277.8, 25.0], ["M9", 277.8, 31.0], ["M9", 277.8, 119.0], ["M9", 277.8, 125.0], ["M9", 277.8, 131.0], ["M9", 277.8, 219.0], ["M9", 277.8, 225.0], ["M9", 277.8, 231.0], ["M9", 277.8, 319.0], ["M9", 277.8, 325.0], ["M9", 277.8, 331.0], ["M9", 277.8, 419.0], ["M9", 277.8, 425.0], ["M9", 277.8, 431.0], ["M9", 327.8, 69.0], ["M9", 327.8, 75.0], ["M9", 327.8, 81.0], ["M9", 327.8, 169.0], ["M9", 327.8, 175.0], ["M9", 327.8, 181.0], ["M9", 327.8, 269.0], ["M9", 327.8, 275.0], ["M9", 327.8, 281.0], ["M9", 327.8, 369.0], ["M9", 327.8, 375.0], ["M9", 327.8, 381.0], ["M9", 377.8, 19.0], ["M9", 377.8, 25.0], ["M9", 377.8, 31.0], ["M9", 377.8, 119.0], ["M9", 377.8, 125.0], ["M9", 377.8, 131.0], ["M9", 377.8, 219.0], ["M9", 377.8, 225.0], ["M9", 377.8, 231.0], ["M9", 377.8, 319.0], ["M9", 377.8, 325.0], ["M9", 377.8, 331.0], ["M9", 377.8, 419.0], ["M9", 377.8, 425.0], ["M9", 377.8, 431.0], ["M9", 427.8, 69.0], ["M9", 427.8, 75.0], ["M9", 427.8, 81.0], ["M9", 427.8, 169.0], ["M9", 427.8, 175.0], ["M9", 427.8, 181.0], ["M9", 427.8, 269.0], ["M9", 427.8, 275.0], ["M9", 427.8, 281.0], ["M9", 427.8, 369.0], ["M9", 427.8, 375.0], ["M9", 427.8, 381.0], ["M9", 477.8, 19.0], ["M9", 477.8, 25.0], ["M9", 477.8, 31.0], ["M9", 477.8, 119.0], ["M9", 477.8, 125.0], ["M9", 477.8, 131.0], ["M9", 477.8, 219.0], ["M9", 477.8, 225.0], ["M9", 477.8, 231.0], ["M9", 477.8, 319.0], ["M9", 477.8, 325.0], ["M9", 477.8, 331.0], ["M9", 477.8, 419.0], ["M9", 477.8, 425.0], ["M9", 477.8, 431.0], ["M9", 527.8, 69.0], ["M9", 527.8, 75.0], ["M9", 527.8, 81.0], ["M9", 527.8, 169.0], ["M9", 527.8, 175.0], ["M9", 527.8, 181.0], ["M9", 527.8, 269.0], ["M9", 527.8, 275.0], ["M9", 527.8, 281.0], ["M9", 527.8, 369.0], ["M9", 527.8, 375.0], ["M9", 527.8, 381.0], ["M9", 577.8, 19.0], ["M9", 577.8, 25.0], ["M9", 577.8, 31.0], ["M9", 577.8, 119.0], ["M9", 577.8, 125.0], ["M9", 577.8, 131.0], ["M9", 577.8, 219.0], ["M9", 577.8, 225.0], ["M9", 577.8, 231.0], ["M9", 577.8, 319.0], ["M9", 577.8, 325.0], ["M9", 577.8, 331.0], ["M9", 577.8, 419.0], ["M9", 577.8, 425.0], ["M9", 577.8, 431.0], ["M9", 627.8, 69.0], ["M9", 627.8, 75.0], ["M9", 627.8, 81.0], ["M9", 627.8, 169.0], ["M9", 627.8, 175.0], ["M9", 627.8, 181.0], ["M9", 627.8, 269.0], ["M9", 627.8, 275.0], ["M9", 627.8, 281.0], ["M9", 627.8, 369.0], ["M9", 627.8, 375.0], ["M9", 627.8, 381.0], ["M9", 677.8, 19.0], ["M9", 677.8, 25.0], ["M9", 677.8, 31.0], ["M9", 677.8, 119.0], ["M9", 677.8, 125.0], ["M9", 677.8, 131.0], ["M9", 677.8, 219.0], ["M9", 677.8, 225.0], ["M9", 677.8, 231.0], ["M9", 677.8, 319.0], ["M9", 677.8, 325.0], ["M9", 677.8, 331.0], ["M9", 677.8, 419.0], ["M9", 677.8, 425.0], ["M9", 677.8, 431.0], ["M9", 727.8, 69.0], ["M9", 727.8, 75.0], ["M9", 727.8, 81.0], ["M9", 727.8, 169.0], ["M9", 727.8, 175.0], ["M9", 727.8, 181.0], ["M9", 727.8, 269.0], ["M9", 727.8, 275.0], ["M9", 727.8, 281.0], ["M9", 727.8, 369.0], ["M9", 727.8, 375.0], ["M9", 727.8, 381.0], ["M9", 777.8, 19.0], ["M9", 777.8, 25.0], ["M9", 777.8, 31.0], ["M9", 777.8, 119.0], ["M9", 777.8, 125.0], ["M9", 777.8, 131.0], ["M9", 777.8, 219.0], ["M9", 777.8, 225.0], ["M9", 777.8, 231.0], ["M9", 777.8, 319.0], ["M9", 777.8, 325.0], ["M9", 777.8, 331.0], ["M9", 777.8, 419.0], ["M9", 777.8, 425.0], ["M9", 777.8, 431.0], ["M9", 827.8, 69.0], ["M9", 827.8, 75.0], ["M9", 827.8, 81.0], ["M9", 827.8, 169.0], ["M9", 827.8, 175.0], ["M9", 827.8, 181.0], ["M9", 827.8, 269.0], ["M9", 827.8, 275.0], ["M9", 827.8, 281.0], ["M9", 827.8, 369.0], ["M9", 827.8, 375.0], ["M9", 827.8, 381.0], ["M9", 877.8, 19.0], ["M9", 877.8, 25.0], ["M9", 877.8, 31.0], ["M9", 877.8, 119.0], ["M9", 877.8, 125.0], ["M9", 877.8, 131.0], ["M9", 877.8, 219.0], ["M9", 877.8, 225.0], ["M9", 877.8, 231.0], ["M9", 877.8, 319.0], ["M9", 877.8, 325.0], ["M9", 877.8, 331.0], ["M9", 877.8, 419.0], ["M9", 877.8, 425.0], ["M9", 877.8, 431.0]]

# UNREAD INPUTS
# Bits 247:240 of a stream word are zero by definition (doc/interface.rst, the word header), and the stream input
# does not store them. Each has its port buffer and no load behind it.
[[allow]]
what = "unread_input"
names = ["stream_in_data[240]", "stream_in_data[241]", "stream_in_data[242]", "stream_in_data[243]",
         "stream_in_data[244]", "stream_in_data[245]", "stream_in_data[246]", "stream_in_data[247]"]
reason = "header bits 247:240 of every stream word are zero by definition and are not stored"

# HARDENED TILE
[[macro]]
name = "txc_tile"
lef = "$tile_views/txc_tile.lef"
gds = "build/flow/txc_tile/6_final.gds"
lib = { slow = "$tile_views/txc_tile_SS.lib", typical = "$tile_views/txc_tile_TT.lib", fast = "$tile_views/txc_tile_FF.lib" }

# MACROS INSIDE THE TILE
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
reason = "the layout flow swaps every flop for its scan twin and stitches the chains; the RTL ties the top's scan_out low"

# CROSSINGS
# The tiles' pins are endpoints of their own: each tile's crossings are proved by the tile's run, and its timing
# model, which keeps the test modes' paths, has no flip-flop behind a pin. These entries come first, so that the
# entries below judge the top's own registers.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*.rst_n", "u_tile*.ring_rst_n"]
reason = "each tile takes both resets at its pins into its own two-flop reset synchronizers, which the tile's run proves"

[[crossing]]
scheme = "other"
from = ["u_ring_master.u_ring_stop.ring_out_valid", "u_ring_master.u_ring_stop.ring_out_data",
        "u_tile*.ring_out_valid", "u_tile*.ring_out_data"]
reason = "one ring domain: in func and mbist the ring master and the tiles' ring stops launch and capture the ring on ring_clk, in capture all of them on clk through their ring clock muxes; the tiles' model relates the ring pins to both clocks because it keeps the mux's two inputs"

[[crossing]]
scheme = "other"
from = ["u_ring_master.ring_out_data"]
to = ["scan_out"]
reason = "the stitch ends a scan chain on a ring master output register, which drives scan_out; scan_out carries data only in shift mode, when the ring master runs on clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "outside shift mode scan_in is held by the tester, and the tiles' scan flops, whose scan enable is low, do not read it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets at the pins, each taken only by the local reset synchronizers of the top and the tiles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_ring_stop.read_request_q", "u_ring_master.u_ring_stop.write_request_q"]
reason = "ring stop requests from ring_clk, synchronized on clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_ring_stop.read_ack_q", "u_ring_master.u_ring_stop.write_ack_q"]
reason = "ring stop acknowledges from clk, synchronized on ring_clk by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_ring_stop.write_addr_q", "u_ring_master.u_ring_stop.write_data_q", "u_ring_master.u_ring_stop.hold_q"]
reason = "held while the synchronized request or acknowledge that qualifies them is pending"
