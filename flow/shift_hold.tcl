source flow/corners.tcl
read_stage_corners 6_groute 1
set_routing_layers -signal M2-$::env(TOP_LAYER) \
  -clock [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$::env(TOP_LAYER)"}]
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_dont_use $dont_use_cells
global_route -congestion_report_file $results/6_shift_congestion.rpt
estimate_parasitics -global_routing

# SHIFT HOLD
# In shift mode every register of a level takes one phase clock, so scan paths within a level can miss hold where
# the functional repair never looks (the ring master's SI pins at -45.8 ps at FF in sign-off). This stage reads the
# shift constraints alone, in a session of its own, because constraints and exceptions read into one session stay
# there when another mode's file is read after them. Every cell that stands is kept, so that only new buffers pad
# the scan inputs (the tiles' too) and the clock gate enables. Hold at other register and macro inputs, whose
# checks in the library do not depend on scan_en, stays with the functional repair.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
# At the top (SHIFT_HOLD_WIDE) the repair also pads the paths from the scan ports, the first stage of each
# synchronizer and the registers that ring_clk reaches: their data pins take clk in test mode where their source
# runs on the other clock in functional mode, so no functional repair sees them. Sign-off of the top read
# scan_in[62] into u_tile1 46.3 ps short of hold at FF in shift, the ring master's synchronizer 11.1 ps short in
# capture, and its shadow registers behind their own ring clock tree 15.9 ps short in capture and shift.
set wide [expr {[info exists ::env(SHIFT_HOLD_WIDE)] && $::env(SHIFT_HOLD_WIDE)}]
set ring_inputs [dict create]
if {$wide} {
  foreach pin [all_registers -clock ring_clk -data_pins] { dict set ring_inputs [get_full_name $pin] 1 }
  if {[dict size $ring_inputs] == 0} { error "shift hold: ring_clk reaches no register" }
}
set functional_inputs {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {/(SI|ENA|scan_in\[[0-9]+\])$} $name]} continue
  if {$wide && [regexp {sync_stage1[^/]*/D$} $name]} continue
  if {[dict exists $ring_inputs $name]} continue
  lappend functional_inputs $pin
}
set_false_path -hold -to $functional_inputs
if {!$wide} {
  set functional_ports [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_full_name $port }] scan_in*]
  set_false_path -hold -from [get_ports $functional_ports]
}
puts [format "shift hold before the repair: %.1f ps at FF, %.1f ps at SS" [worst_slack -min -corner FF] [worst_slack -min -corner SS]]
global_route -start_incremental
# The margin is 25 ps, as for the scan ports below: sign-off of the tile read the ring stop's hold_q into the SI of
# its shadow registers 2.2 ps short at FF, behind the ring clock mux, where this repair had aimed at 10 ps on global
# routes.
repair_timing -hold -hold_margin 25 {*}[tool_options tree_repair_options] {*}[tool_options shift_hold_options]

# SCAN PORTS
# Paths from the scan input ports then get a margin of 25 ps as well. Sign-off read the tile's scan_in[43] 4.6 ps
# worse at FF than the routed flow did, and the top's scan ports into the tiles missed by 4.6 ps at FF, while in
# shift these paths have most of a phase period of setup slack.
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin 25 {*}[tool_options tree_repair_options] {*}[tool_options shift_hold_options]
foreach inst $kept { $inst setDoNotTouch 0 }
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_shift_congestion.rpt
check_placement
puts [format "shift hold after the repair: %.1f ps at FF, %.1f ps at SS" [worst_slack -min -corner FF] [worst_slack -min -corner SS]]
write_stage 6_shift
