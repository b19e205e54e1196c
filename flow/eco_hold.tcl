source flow/corners.tcl

# HOLD AT THE HARDENED BLOCKS' PINS AFTER ROUTING
# A scripted change of the routed top: paths that end at a tile's pins are padded with hold buffers, on the routed
# wires, in the mode whose constraints the session reads (ECO_INPUT to ECO_OUTPUT, margin ECO_HOLD_MARGIN in ps at
# FF). Sign-off read u_dispatcher.feed_data[193] into u_tile0/feed_data[193] at -0.7 ps and scan_in[0] into
# u_tile0/scan_in[0] at -2.9 ps at FF, paths that the routed flow read 8 ps and more above them: a tile's pin checks
# hold against its clock pin with the model's hold time (118 ps), so the clock arrival at the west tiles, which
# comes latest, counts in full. Register-to-register paths of the top agreed with sign-off, so the repair leaves
# them to the stages before. Every cell that stands keeps its place and size; only new buffers are placed, and
# only the nets that they split are routed again.
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set margin $::env(ECO_HOLD_MARGIN)
read_stage_corners $input 1

# SETTINGS
# As for routing.
set top_layer $::env(TOP_LAYER)
set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$top_layer"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_dont_use $dont_use_cells

# PARASITICS
# The routed wires, extracted with the cuts' resistance in ohms that sign-off's extraction gives each via layer;
# the kit's technology LEF has none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_routed_parasitics ${output}_input

# ENDPOINTS
# Only the pins of the hardened blocks; the SRAMs lie inside the tiles.
set block_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend block_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
  }
}
if {[llength $block_pins] == 0} { error "hold ECO: no input pin of a hardened block" }
# The tiles' timing models count as registers, so their pins are taken out of the list of register inputs.
set block_names [dict create]
foreach pin $block_pins { dict set block_names [get_full_name $pin] 1 }
set_false_path -hold -to [lsearch -all -inline -not -exact [lmap pin [all_registers -data_pins] {
  expr {[dict exists $block_names [get_full_name $pin]] ? "" : $pin}
}] ""]
set_false_path -hold -to [all_outputs]

proc pins_under {limit} {
  set count 0
  foreach pin $::block_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $limit} { incr count }
  }
  return $count
}
puts [format "hold ECO before: %.1f ps at FF, %d block pins under %s ps; setup %.1f ps at SS" \
  [worst_slack -min -corner FF] [pins_under $margin] $margin [worst_slack -max -corner SS]]

# REPAIR
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set kept [$inst getName] [$inst getPlacementStatus]
  if {![$inst isDoNotTouch]} { $inst setDoNotTouch 1 }
}
global_route
global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}[tool_options tree_repair_options]
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $kept [$inst getName]]} { lappend added $inst }
}
puts "hold ECO: [llength $added] buffers added"

# PLACEMENT OF THE NEW BUFFERS
# The cells that stood are locked, so that legalisation moves only the new ones.
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $kept [$inst getName]]} { $inst setPlacementStatus [dict get $kept [$inst getName]] }
}
check_placement

# WIRES
# Every net at a new buffer lost a pin or gained one: its wire goes, and the router draws it again.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hold ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $results/${output}_congestion.rpt

proc route_violations {} {
  if {![file exists $::results/${::output}_drc.rpt]} { return 0 }
  set report [open $::results/${::output}_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  return $count
}
detailed_route -output_drc $results/${output}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_time_limit 3600 -verbose 1
if {[route_violations] > 0} {
  detailed_route -output_drc $results/${output}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -droute_time_limit 3600 -verbose 1
}
set antennas [check_antennas -report_file $results/${output}_antenna.rpt]
write_stage $output

# FIGURES
set drc_count [route_violations]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set out [open $results/${output}_checks.txt w]
puts $out "drc_violations $drc_count"
puts $out "antenna_violations $antennas"
puts $out "unrouted_nets $unrouted"
puts $out "buffers_added [llength $added]"
close $out
if {$drc_count == 0} {
  extract_routed_parasitics $output
  puts [format "hold ECO after: %.1f ps at FF, %d block pins under %s ps; setup %.1f ps at SS" \
    [worst_slack -min -corner FF] [pins_under $margin] $margin [worst_slack -max -corner SS]]
}
if {$drc_count > 0 || $unrouted > 0} { error "hold ECO: $drc_count router violations, $unrouted unrouted nets" }
