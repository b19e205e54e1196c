# CLOCKS
create_clock -name clk -period 1666.75 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# MODE PORTS
# A bad input for the shift entry check: the mode ports change within 100 ps after a falling edge of the running
# clock, which the interface does not allow, and must reach every counter copy and gate before the next rising edge.
set_input_delay -clock clk -clock_fall -max 100 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -clock_fall -min 0 [get_ports {scan_en test_mode}]
