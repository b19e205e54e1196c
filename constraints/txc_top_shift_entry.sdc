# CLOCKS
# The tester runs clk at 600 MHz around a change of scan_en or test_mode.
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
# No other mode leaves scan_en and test_mode free. They reach the seven shift phase counters and clock gates through
# the scan enable tree, up to 1.7 ns at SS, so they change only while clk is stopped, at least one period after its
# last rising edge and at least two periods before its next one. The change is launched one period after the edge at 0
# and captured at the edge three periods later, and hold is checked against the edge at 0. The bench asserts that
# every change keeps this rule, and every counter copy and gate then starts and stops counting on the same edge.
set mode_ports [get_ports {scan_en test_mode}]
set_input_delay -clock clk -max 1666.75 $mode_ports
set_input_delay -clock clk -min 1666.75 $mode_ports
set_multicycle_path -setup 3 -from $mode_ports
set_multicycle_path -hold 2 -from $mode_ports
