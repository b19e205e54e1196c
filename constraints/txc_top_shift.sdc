source /opt/signoff/sdc.tcl

# CLOCKS
# The tester runs clk at 600 MHz. Each clock gate passes one pulse in four, so every phase runs at a period of 6,667 ps,
# and the phases follow each other one clk period apart: west tiles, centre tiles, east tiles, then the top.
create_clock -name clk -period 1666.75 [get_ports clk]
# Shift phase 0 clocks tiles 0 and 3 behind their clock gates.
create_generated_clock -name shift_ph0 -source [get_ports clk] -edges {1 2 9} \
  [get_pins {u_test_control.u_tile_gate0.u_icg/GCLK u_test_control.u_tile_gate3.u_icg/GCLK}]
# Shift phase 1 clocks tiles 1 and 4 behind their clock gates.
create_generated_clock -name shift_ph1 -source [get_ports clk] -edges {3 4 11} \
  [get_pins {u_test_control.u_tile_gate1.u_icg/GCLK u_test_control.u_tile_gate4.u_icg/GCLK}]
# Shift phase 2 clocks tiles 2 and 5 behind their clock gates.
create_generated_clock -name shift_ph2 -source [get_ports clk] -edges {5 6 13} \
  [get_pins {u_test_control.u_tile_gate2.u_icg/GCLK u_test_control.u_tile_gate5.u_icg/GCLK}]
# Shift phase 3 clocks the top's own registers behind their clock gate.
create_generated_clock -name shift_ph3 -source [get_ports clk] -edges {7 8 15} \
  [get_pins u_test_control.u_top_gate.u_icg/GCLK]
# The tiles' timing model keeps the ring_clk pins of their ring registers, which the test-mode clock muxes leave unused.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: the ring clock muxes select clk.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and the phase counter runs.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TOP PORTS
# Functional and memory test ports meet the top's own registers, which shift on phase 3.
set top_outside [at_mean_arrival shift_ph3]
set top_inputs [get_ports {stream_in_valid stream_in_data* l2_wr_ready mbist_en ring_in_valid ring_in_data*}]
set top_outputs [get_ports {stream_in_ready stream_in_space* l2_wr_valid l2_wr_addr* l2_wr_data* l2_wr_strb* mbist_done mbist_fail ring_out_valid ring_out_data*}]
set_input_delay {*}$top_outside -max 3333 $top_inputs
set_input_delay {*}$top_outside -min 0 $top_inputs
set_output_delay {*}$top_outside -max 3333 $top_outputs
set_output_delay {*}$top_outside -min 0 $top_outputs

# SCAN PORTS
# Chain c of tile t is bit t * chains + c and shifts on that tile's phase. The top's own chains follow the tiles'
# and shift on phase 3.
set tile_chains [llength [get_pins u_tile0/scan_in*]]
set all_chains [llength [get_ports scan_in*]]
foreach {tile phase} {0 0 1 1 2 2 3 0 4 1 5 2 top 3} {
  set first [expr {$tile eq "top" ? 6 * $tile_chains : $tile * $tile_chains}]
  set last [expr {$tile eq "top" ? $all_chains - 1 : $first + $tile_chains - 1}]
  set scan_inputs {}
  set scan_outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend scan_inputs scan_in\[$bit\]
    lappend scan_outputs scan_out\[$bit\]
  }
  set phase_outside [at_mean_arrival shift_ph$phase]
  set_input_delay {*}$phase_outside -max 3333 [get_ports $scan_inputs]
  set_input_delay {*}$phase_outside -min 0 [get_ports $scan_inputs]
  set_output_delay {*}$phase_outside -max 3333 [get_ports $scan_outputs]
  set_output_delay {*}$phase_outside -min 0 [get_ports $scan_outputs]
}

# RING CLOCK
# In test modes the tiles' ring registers run on clk through their clock muxes and the model's ring_clk arcs carry
# no data, so paths between ring_clk and the test clocks are bounded to one ring period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {clk shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk shift_ph0 shift_ph1 shift_ph2 shift_ph3}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {clk shift_ph0 shift_ph1 shift_ph2 shift_ph3}]
set_false_path -hold -from [get_clocks {clk shift_ph0 shift_ph1 shift_ph2 shift_ph3}] -to [get_clocks ring_clk]

# RESETS
# Both resets are asynchronous at the pins and go only to the local synchronizers of the top and of every tile,
# and neither has a hold check. The core reset is bounded to two core periods. In the test modes the ring stops run
# on clk, and their reset only sets them up before a pattern, so the ring reset keeps the bound of half a ring
# period that it has in functional mode.
set_max_delay 1666 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
