source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Memory BIST runs at the functional clocks: scan off and the ring stop's clock mux on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
# The timing model of the tile is written without drivers, because a driving cell on the clock port would be counted into every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# FEED AND LINE PORTS
# The far tiles stand up to 700 um from the spine's west end, so the top takes 550 ps of every feed and line port
# path and leaves the tile 283 ps, less the uncertainty. The line port's data leaves through the slot select of
# the line buffer, so its outputs keep 50 ps more inside the tile.
set spine_inputs [get_ports {feed_valid feed_op* feed_lane* feed_addr* feed_last feed_data* line_ready mbist_en}]
set spine_outputs [get_ports {feed_ready lane_credit* lane_done* line_valid mbist_done mbist_fail}]
set line_outputs [get_ports {line_data* line_addr* line_strb* line_last}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_output_delay {*}$outside -max 500 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# SCAN PORTS
# Scan data moves only in shift mode, whose constraints time these ports. Here scan_en is held at 0, and the ports
# keep a nominal 83 ps outside so that the tile's timing model still carries their arcs.
set_input_delay {*}$outside -max 83 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 83 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# TILE NUMBER
# Each instance of the top ties tile_id to a constant, so it has no delay outside.
set_input_delay {*}$outside -max 0 [get_ports tile_id*]
set_input_delay {*}$outside -min 0 [get_ports tile_id*]

# RING PORTS
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data*}]

# RESETS
# Both resets are asynchronous at the pins and go only to their local synchronizers, so the path is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CORE AND RING CROSSING
# The ring stop's handshakes cross between clk and ring_clk through two-flop synchronizers and hold their data while the request is pending, so the data path is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
