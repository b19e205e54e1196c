source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Memory BIST runs at the functional clocks: every clock gate open and the ring clock muxes on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# STREAM INPUT
# Port budgets count from the mean clock arrival at our registers, because the fabric's and the L2's flops hang on the same balanced tree.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 375 [get_ports {stream_in_valid stream_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {stream_in_valid stream_in_data*}]
set_output_delay {*}$outside -max 375 [get_ports {stream_in_ready stream_in_space*}]
set_output_delay {*}$outside -min 0 [get_ports {stream_in_ready stream_in_space*}]

# L2 WRITE
set_input_delay {*}$outside -max 335 [get_ports l2_wr_ready]
set_input_delay {*}$outside -min 0 [get_ports l2_wr_ready]
set_output_delay {*}$outside -max 335 [get_ports {l2_wr_valid l2_wr_addr* l2_wr_data* l2_wr_strb*}]
set_output_delay {*}$outside -min 0 [get_ports {l2_wr_valid l2_wr_addr* l2_wr_data* l2_wr_strb*}]

# MEMORY TEST
set_input_delay {*}$outside -max 416 [get_ports mbist_en]
set_input_delay {*}$outside -min 0 [get_ports mbist_en]
set_output_delay {*}$outside -max 416 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]

# SCAN PORTS
# Scan data moves only in shift mode, whose constraints time these ports with the phase clocks. Here scan_en is held
# at 0, so every scan flop takes its functional input and the scan ports carry nothing that the design keeps; the
# equivalence check of the stitched netlists with scan_en at 0 proves it. Every path from or to a scan port is
# bounded to one ring period rather than cut, because a chain that starts or ends on a ring_clk flop crosses between
# the clocks, and which chain does so follows the placement.
set_input_delay {*}$outside -max 83 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 83 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]

# RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# TILE RING PORTS
# The tiles' timing model also carries the clk arcs that each tile's ring clock mux gives in test mode. With
# test_mode at 0 the mux selects ring_clk, so paths that end at clk through the tiles' ring inputs carry no data
# here and are bounded to one ring period. Paths through the tiles' ring outputs that end at ring_clk are bounded
# to one ring period as well: the ring data that they carry has that period, and the layout tool, which reads the
# model's clk arcs in every mode, would otherwise give the clk arcs among them one core period under the crossing
# bound below, which a ring output of tile 2 missed by 549 ps on the first routed top (runs/top_back_end.rst).
set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_tile*/ring_in_valid u_tile*/ring_in_data*}] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -through [get_pins {u_tile*/ring_out_valid u_tile*/ring_out_data*}] \
  -to [get_clocks ring_clk]

# RESETS
# Both resets are asynchronous at the pins and go only to the local synchronizers of the top and of every tile.
# The core reset is bounded to two core periods and the ring reset to half a ring period, so that every partition
# sees an edge within the same few cycles of its own clock; neither has a hold check.
set_max_delay 1666 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CORE AND RING CROSSING
# The ring stops' handshakes cross between clk and ring_clk through two-flop synchronizers and hold their data while the request is pending, so the data path is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
