source flow/corners.tcl
read_stage_corners 5_cts 1

# SETTINGS
set top_layer $::env(TOP_LAYER)
# The top's designed trunk and its branches keep to M6 and M7 (CLOCK_LAYERS); nets at clock pins use the signal layers.
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$top_layer"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Overflow stops the stage here, because detailed routing of a crowded die does not converge.
global_route -congestion_report_file $results/6_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_global

# REPAIR ON GLOBAL ROUTES
# The functional constraints hold scan_en at 0, and a constant net has no slew, so the scan enable tree is repaired
# with that case lifted. Sign-off reads its slew in every mode (348 ps against 320 ps at the top's merger).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}[tool_options tree_repair_options]
repair_timing -hold -hold_margin 10 {*}[tool_options tree_repair_options]
puts [format "functional FF hold before the shift repair %.1f ps" [worst_slack -min -corner FF]]

# SHIFT HOLD
# In shift mode every register of a level takes one phase clock, so scan paths within a level can miss hold where
# the functional repair never looks (the ring master's SI pins at -45.8 ps at FF). They are repaired here with the
# shift constraints alone, which replace the functional ones until these are read again. Every cell that stands
# is kept, so that only new buffers pad the scan inputs (the tiles' too) and clock gate enables. Hold at other register and macro
# inputs, whose checks in the library do not depend on scan_en, stays with the functional repair, and so do the
# scan ports, which the top's flat timing judges.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
read_sdc [regsub {_func\.sdc$} $::env(SDC) _shift.sdc]
set_propagated_clock [all_clocks]
apply_layout_hook
set functional_inputs {}
foreach pin [all_registers -data_pins] {
  if {![regexp {/(SI|ENA|scan_in\[[0-9]+\])$} [get_full_name $pin]]} { lappend functional_inputs $pin }
}
set_false_path -hold -to $functional_inputs
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin 10 {*}[tool_options tree_repair_options] {*}[tool_options shift_hold_options]
foreach inst $kept { $inst setDoNotTouch 0 }
read_constraints_after_tree
puts [format "functional FF hold after the shift repair %.1f ps" [worst_slack -min -corner FF]]
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_route_congestion.rpt
check_placement

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check must find nothing and no diodes are needed.
set antennas [check_antennas -report_file $results/6_route_antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations after global routing" }

# DETAILED ROUTE
# Signal wires start at M2, as in global routing; M1 keeps to the cells' own pins. Wires that the router drew on M1
# broke the kit's rule that a V0 cut be exactly as wide as the M1 over it (V0.M1.AUX.3) at three places in the tile.
proc route_violations {} {
  if {![file exists $::results/6_route_drc.rpt]} { return 0 }
  set report [open $::results/6_route_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
detailed_route -output_drc $results/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_time_limit 3600 -verbose 1
# The router can open a knot that its first call leaves when it is called again on the wires as they stand.
if {[route_violations] > 0} {
  detailed_route -output_drc $results/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_time_limit 3600 -verbose 1
}
set antennas [check_antennas -report_file $results/6_route_antenna.rpt]

write_stage 6_route

# FIGURES
# The router's count is kept before extraction, which refuses a layout with shorts. Extraction comes after the
# database is written, because it drops the router's patches.
set drc_count [route_violations]
# A signal net with two or more pins and no wire counts as unrouted.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set out [open $results/6_route_checks.txt w]
puts $out "drc_violations $drc_count"
puts $out "antenna_violations $antennas"
puts $out "unrouted_nets $unrouted"
close $out
# Extraction refuses a layout with shorts. Such a route is timed on its global routes instead, and its
# violations fail the route check.
if {$drc_count == 0} {
  extract_routed_parasitics 6_route
} else {
  estimate_parasitics -global_routing
}
report_stage 6_route
