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
proc port_net_cells {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} { return {} }
  return [lmap iterm [$net getITerms] { $iterm getInst }]
}
set ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
buffer_ports -inputs -outputs
# The repairs that follow may remove buffers: the tile's setup repair once removed the one of feed_valid, which the
# timing-driven placement had put there and buffer_ports therefore left alone, and the port then met an AND gate.
# Each port's own buffer, whichever step placed it, is therefore kept as it stands, for every stage.
set port_buffers {}
set buffered_ports {}
foreach port $ports {
  set cells [port_net_cells $port]
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    lappend port_buffers [lindex $cells 0]
    lappend buffered_ports $port
  }
}
foreach buffer $port_buffers { $buffer setDoNotTouch 1 }
puts "port buffers kept: [llength $port_buffers]"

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
set unbuffered {}
foreach port $buffered_ports {
  set cells [port_net_cells $port]
  if {[llength $cells] != 1 || [lsearch -exact $port_buffers [lindex $cells 0]] < 0} { lappend unbuffered $port }
}
if {[llength $unbuffered]} { error "ports without a buffer of their own after placement: $unbuffered" }

# TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $results/4_place_timing.txt
report_tns -digits 1 >> $results/4_place_timing.txt
report_worst_slack -min -digits 1 >> $results/4_place_timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $results/4_place_timing.txt
report_design_area >> $results/4_place_timing.txt

write_stage 4_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/4_place.v
