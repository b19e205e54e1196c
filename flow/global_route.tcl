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
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_route_congestion.rpt
check_placement
write_stage 6_groute
