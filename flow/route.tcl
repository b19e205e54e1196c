source flow/corners.tcl
read_stage_corners 6_shift 1

# SETTINGS
set top_layer $::env(TOP_LAYER)
# The top's designed trunk and its branches keep to M6 and M7 (CLOCK_LAYERS); nets at clock pins use the signal layers.
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$top_layer"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# The detailed router follows a global route of the repaired placement.
global_route -congestion_report_file $results/6_route_congestion.rpt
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
