source /opt/signoff/sdc.tcl

# CLOCKS
# Scan capture runs clk at 150 MHz with every clock gate open, so tiles and top share one clock.
create_clock -name clk -period 6667 [get_ports clk]
# The tiles' timing model keeps the ring_clk pins of their ring registers, which the test-mode clock muxes leave unused.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan capture: the ring clock muxes select clk.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
set outside [at_mean_arrival clk]
set core_inputs [get_ports {stream_in_valid stream_in_data* l2_wr_ready mbist_en ring_in_valid ring_in_data* scan_in*}]
set core_outputs [get_ports {stream_in_ready stream_in_space* l2_wr_valid l2_wr_addr* l2_wr_data* l2_wr_strb* mbist_done mbist_fail ring_out_valid ring_out_data* scan_out*}]
set_input_delay {*}$outside -max 3333 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3333 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RING CLOCK
# In test modes the tiles' ring registers run on clk through their clock muxes and the model's ring_clk arcs carry
# no data, so paths between ring_clk and the test clocks are bounded to one ring period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# RESETS
# Both resets are asynchronous at the pins and go only to the local synchronizers of the top and of every tile,
# and neither has a hold check. The core reset is bounded to two core periods. In the test modes the ring stops run
# on clk, and their reset only sets them up before a pattern, so the ring reset keeps the bound of half a ring
# period that it has in functional mode.
set_max_delay 1666 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
