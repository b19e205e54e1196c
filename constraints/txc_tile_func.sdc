source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: scan shift off and the ring stop's clock mux on ring_clk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take their functional data.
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
set core_inputs [get_ports {feed_valid feed_op* feed_lane* feed_addr* feed_last feed_data* line_ready mbist_en tile_id* scan_in*}]
set core_outputs [get_ports {feed_ready lane_credit* lane_done* line_valid line_data* line_addr* line_strb* line_last mbist_done mbist_fail scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 416 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 416 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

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
