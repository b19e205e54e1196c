source flow/corners.tcl
read_stage_corners 6_groute 1
set_routing_layers -signal M2-$::env(TOP_LAYER) \
  -clock [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$::env(TOP_LAYER)"}]
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_dont_use $dont_use_cells
global_route -congestion_report_file $results/6_shift_congestion.rpt
estimate_parasitics -global_routing

# RING HOPS IN SHIFT
# At the top (SHIFT_HOLD_WIDE), the wires from one tile's ring outputs to the next tile's ring inputs are timed in
# shift mode from one phase to the next, one clk period, where the functional mode gives them a ring period of ten.
# The functional repair built them of the weakest buffers; sign-off read u_tile0/ring_out_valid into
# u_tile1/ring_in_valid 266.4 ps short in shift at SS. Only the cells between ring outputs and ring inputs may change
# here, sized or buffered for setup in the shift constraints, with the margin of 30 ps that the top's setup
# repair keeps elsewhere.
set wide [expr {[info exists ::env(SHIFT_HOLD_WIDE)] && $::env(SHIFT_HOLD_WIDE)}]
if {$wide} {
  set hop_inputs [get_pins -quiet {u_tile*/ring_in_valid u_tile*/ring_in_data*}]
  if {[llength $hop_inputs] == 0} { error "shift stage: no ring input pin of a tile" }
  set hop_cells [dict create]
  foreach cell [get_fanin -to $hop_inputs -only_cells -flat] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[get_property [get_cells [get_full_name $cell]] is_sequential]} continue
    dict set hop_cells [$inst getName] $inst
  }
  set frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $hop_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  puts [format "shift ring hops: %d cells between tiles, setup %.1f ps at SS before" [dict size $hop_cells] \
    [worst_slack -max -corner SS]]
  repair_timing -setup -setup_margin 30 {*}[tool_options tree_repair_options]
  foreach inst $frozen { $inst setDoNotTouch 0 }
  puts [format "shift ring hops: setup %.1f ps at SS after" [worst_slack -max -corner SS]]
}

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
# The repair also pads the data pins of the registers behind the ring clock mux: in test mode they take clk where
# their sources run on the other clock in functional mode, so no functional repair sees them. Sign-off read the
# ring master's shadow registers 15.9 ps short of hold at FF in capture and shift, and the tile's ring stop from
# tile_id 3.8 ps short. At the top (SHIFT_HOLD_WIDE) it also pads the paths from the scan ports and the first stage
# of each synchronizer: sign-off of the top read scan_in[62] into u_tile1 46.3 ps short of hold at FF in shift,
# and the ring master's synchronizer 11.1 ps short in capture.
set ring_muxes [get_cells -quiet *u_ring_clock_mux.u_mux]
if {[llength $ring_muxes] != 1} { error "shift hold: [llength $ring_muxes] ring clock muxes, 1 expected" }
set ring_inputs {}
foreach pin [get_fanout -from [get_pins -of_objects $ring_muxes -filter "direction == output"] -endpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    lappend ring_inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
  }
}
if {[llength $ring_inputs] == 0} { error "shift hold: the ring clock mux clocks no register" }
set ring_names [dict create]
foreach pin $ring_inputs { dict set ring_names [get_full_name $pin] 1 }
set scan_inputs {}
set functional_inputs {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {/(SI|ENA|scan_in\[[0-9]+\])$} $name]} {
    lappend scan_inputs $pin
    continue
  }
  if {$wide && [regexp {sync_stage1[^/]*/D$} $name]} continue
  if {[dict exists $ring_names $name]} continue
  lappend functional_inputs $pin
}
set_false_path -hold -to $functional_inputs
if {!$wide} {
  # The functional ports' paths stay with the functional repair, but for those into the ring registers.
  set functional_ports [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_full_name $port }] scan_in*]
  set_false_path -hold -from [get_ports $functional_ports] -to $scan_inputs
  set_false_path -hold -from [get_ports $functional_ports] -to [all_outputs]
}
puts "shift hold: [llength $ring_inputs] registers behind the ring clock mux"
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
