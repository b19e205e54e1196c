source flow/common.tcl
set flow_stage place
read_stage 3_scan

# SETTINGS
set_routing_layers -signal M2-$::env(TOP_LAYER)
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# Every input and output port gets a buffer of its own beside its pin, so that no port drives or is driven by the
# logic directly. Without them 58 of the tile's output ports met their logic unbuffered.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree; setup is repaired here so that the placed figures show what the logic can reach.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/4_place_timing.txt
report_tns -digits 1 >> $results/4_place_timing.txt
report_worst_slack -min -digits 1 >> $results/4_place_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $results/4_place_timing.txt
report_design_area >> $results/4_place_timing.txt

write_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/4_place.v
