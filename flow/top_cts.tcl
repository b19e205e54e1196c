source flow/corners.tcl
read_stage_corners 4_place
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SETTINGS
set_routing_layers -signal M2-$::env(TOP_LAYER)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M7

# PROCEDURES
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_location {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  if {!$found} { error "[$inst getName]/$pin has no shape" }
  list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]
}

proc output_net {buffer} {
  [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet
}

# Clock arrival at one pin, midway between early and late, in ps.
proc arrival {pin corner_name} {
  with_output_to_variable text [list report_arrival -scene $corner_name -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at $pin" }
  expr {($early + $late) / 2}
}

# CLOCK GEOMETRY
# The clock pin sits at the southwest corner. The trunk climbs the west channel to the middle of the spine and runs
# east along it to the centre, where it branches to the three tile columns and to the top's own gate.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xCenter]) / $micron}]
set port_y [expr {double([$port_box yCenter]) / $micron}]
set tile_pins {}
foreach tile {0 1 2 3 4 5} {
  dict set tile_pins $tile [pin_location [instance u_tile$tile] clk]
}
lassign [dict get $tile_pins 0] west_x south_pin_y
lassign [dict get $tile_pins 3] - north_pin_y
lassign [dict get $tile_pins 1] centre_x
lassign [dict get $tile_pins 2] east_x
set spine_y [expr {($south_pin_y + $north_pin_y) / 2}]
set channel_x [expr {double([[$block getCoreArea] xMin]) / $micron + 3.0}]
puts [format "CTS spine middle at y %.1f um, tile clock columns at x %.1f %.1f %.1f um" $spine_y $west_x $centre_x $east_x]

# GATES
# Each tile's gate stands in the spine beside the tile's clock pin, so that it drives that pin alone over a few
# microns, and its copy of the phase counter stands beside it. The top's gate and its counter stand at the centre.
proc phase_flops {key} {
  if {$key eq "top"} {
    set pattern {^u_test_control\.phase_top}
  } else {
    set pattern "^u_test_control\\.phase_tile\\\\?\\\[$key\\\\?\\\]"
  }
  set names {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend names [$inst getName] }
  }
  if {$names eq {}} { error "no phase counter flops of $key" }
  return $names
}
proc place_beside {names x y} {
  foreach name $names {
    place_inst -name $name -location [list $x $y]
    set x [expr {$x + 4.0}]
  }
}
foreach tile {0 1 2 3 4 5} {
  lassign [dict get $tile_pins $tile] x y
  set y [expr {$tile < 3 ? $y + 2.0 : $y - 3.0}]
  place_inst -name u_test_control.u_tile_gate$tile.u_icg -location [list $x $y]
  dict set phase_names $tile [phase_flops $tile]
  place_beside [dict get $phase_names $tile] [expr {$x + 4.0}] $y
}
place_inst -name u_test_control.u_top_gate.u_icg -location [list [expr {$centre_x + 8.0}] [expr {$spine_y - 4.0}]]
dict set phase_names top [phase_flops top]
place_beside [dict get $phase_names top] [expr {$centre_x + 12.0}] [expr {$spine_y - 4.0}]

# TRUNK
# Strong SLVT buffers about every 110 um, routed on M6 and M7 under a rule of double width and spacing.
set trunk_step 110.0
set climb [expr {$spine_y - $port_y}]
set length [expr {$climb + $centre_x - $channel_x}]
set count [expr {int(ceil($length / $trunk_step))}]
# The port's own driver is weak, so a buffer stands right at the pin before the first long segment.
set buffer [insert_buffer -net clk -buffer_cell BUFx6f_ASAP7_75t_SL -location [list $port_x [expr {$port_y + 2.0}]] \
  -buffer_name clock_port -net_name clock_port]
set net [[output_net $buffer] getName]
set clock_nets [list $net]
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {$length * $index / $count}]
  if {$along <= $climb} {
    set point [list $channel_x [expr {$port_y + $along}]]
  } else {
    set point [list [expr {$channel_x + $along - $climb}] $spine_y]
  }
  set buffer [insert_buffer -net $net -buffer_cell BUFx24_ASAP7_75t_SL -location $point \
    -buffer_name clock_trunk -net_name clock_trunk]
  set net [[output_net $buffer] getName]
  lappend clock_nets $net
}
puts [format "CTS trunk of %d buffers over %.0f um" $count $length]

# BRANCHES
# The three columns get the same two stages, so that the centre column, which has almost no wire, is not early by
# more than its branches' wire. A column's two gates hang on its last buffer, midway between their pins.
proc branch {name load_pins points} {
  set pins [get_pins $load_pins]
  foreach point [lreverse $points] {
    set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_SL -location $point \
      -buffer_name $name -net_name $name]
    lappend ::clock_nets [[output_net $buffer] getName]
    set pins [get_pins [get_full_name $buffer]/A]
  }
}

# Each gate's phase counter hangs on the same branch as the gate.
proc gates {keys} {
  set pins {}
  foreach key $keys {
    if {$key ne "top"} { lappend pins u_test_control.u_tile_gate$key.u_icg/CLK }
    foreach name [dict get $::phase_names $key] { lappend pins $name/CLK }
  }
  return $pins
}

branch clock_west [gates {0 3}] [list [list [expr {($centre_x + $west_x) / 2}] $spine_y] [list $west_x $spine_y]]
branch clock_east [gates {2 5}] [list [list [expr {($centre_x + $east_x) / 2}] $spine_y] [list $east_x $spine_y]]
branch clock_centre [gates {1 4 top}] \
  [list [list [expr {$centre_x - 4.0}] $spine_y] [list [expr {$centre_x + 4.0}] $spine_y]]

create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $clock_nets { assign_ndr -ndr clock_trunk -net $name }

# TREES BEHIND THE GATES
# Only the listed nets get a tree, so the designed trunk stays as it is. ring_clk reaches the tiles and the ring
# master's clock mux, whose output feeds the ring master's registers.
set top_clock [[[instance u_test_control.u_top_gate.u_icg] findITerm GCLK] getNet]
set ring_clock [[[instance u_ring_master.u_ring_clock_mux.u_mux] findITerm Y] getNet]
set tree_nets [list [$top_clock getName] ring_clk [$ring_clock getName]]
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL {*}[tool_options tree_options]

# RING CLOCK MUX AT THE ROOT
# In test mode the ring master's registers take the top's gated clock through the ring clock mux, whose output has
# a tree of its own. Left at a leaf of the top's tree, the mux clocked them about 120 ps after the top's other
# registers, and shift and capture missed hold between the two by up to 145 ps at FF. The mux's clk input therefore
# hangs on the net that the top's gate drives, ahead of its tree.
set mux_input [[instance u_ring_master.u_ring_clock_mux.u_mux] findITerm A2]
set top_root [[[instance u_test_control.u_top_gate.u_icg] findITerm GCLK] getNet]
puts "CTS ring clock mux moved from [[$mux_input getNet] getName] to [$top_root getName]"
$mux_input disconnect
$mux_input connect $top_root
detailed_placement

# BALANCE
# The top's own registers must see the tiles' pin arrival plus the tiles' own insertion, as the tile's registers do.
# The tile's model gives its clock tree delay early and late; the mean of the two is compared with mean arrivals.
proc tile_insertion {} {
  set lib [lindex $::block_libs 0]
  set file [open $lib]
  set text [read $file]
  close $file
  set pin [string first {pin("clk")} $text]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first $kind $text $pin]
    if {$pin < 0 || $start < 0 || ![regexp -start $start {values\("([-0-9.]+)} $text -> delay]} {
      error "no $kind of clk in $lib"
    }
    lappend delays $delay
  }
  expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

# Buffers go in front of a clock pin, one to learn the step and then as many as the target asks.
proc pad_clock {pin measure target} {
  set before [{*}$measure]
  if {$before >= $target - 10.0} { return 0 }
  insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clock_pad -net_name clock_pad
  update_routes
  set step [expr {[{*}$measure] - $before}]
  if {$step < 1.0} { error "a buffer ahead of $pin moved its clock by [format %.1f $step] ps" }
  set count [expr {int(round(($target - $before) / $step))}]
  if {$count > 12} { error "$pin is [format %.0f [expr {$target - $before}]] ps early, over 12 buffers" }
  for {set index 1} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4f_ASAP7_75t_SL -buffer_name clock_pad -net_name clock_pad
  }
  update_routes
  return $count
}

proc column_arrival {tiles} {
  expr {([arrival u_tile[lindex $tiles 0]/clk SS] + [arrival u_tile[lindex $tiles 1]/clk SS]) / 2}
}

# Arrivals are measured on global routes. The trunk and its branches are routed at double width on M6 and M7, and
# the placement estimate, which knows no such rule, read the tile clock pins 100 to 145 ps later than the routes did
# (runs/top_back_end.rst). Balanced on that estimate, the top's registers came out late against the tiles.
proc update_routes {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
global_route
estimate_parasitics -global_routing
global_route -start_incremental

set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# The centre column has no branch wire and comes early: it is padded to the mean of the outer columns.
set outer [expr {([column_arrival {0 3}] + [column_arrival {2 5}]) / 2}]
set centre_pin [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins u_test_control.u_tile_gate1.u_icg/CLK]] \
  -filter "direction == output"]]
set centre_buffer [file dirname $centre_pin]
set first_centre [get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins $centre_buffer/A]] -filter "direction == output"]]
set centre_pads [pad_clock [file dirname $first_centre]/A {column_arrival {1 4}} $outer]

set tile_arrivals [lmap tile {0 1 2 3 4 5} { arrival u_tile$tile/clk SS }]
set tile_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / 6.0}]
set target [expr {$tile_mean + [tile_insertion]}]
set top_mean [mean_clock_arrival clk SS]
puts [format "CTS tile pins %s ps (centre column padded by %d buffers); top registers %.1f ps against %.1f ps" \
  [lmap value $tile_arrivals { format %.1f $value }] $centre_pads $top_mean $target]
set top_pads [pad_clock u_test_control.u_top_gate.u_icg/CLK {mean_clock_arrival clk SS} $target]
puts [format "CTS %d buffers ahead of the top's gate: top registers at %.1f ps" $top_pads [mean_clock_arrival clk SS]]
detailed_placement

# REPAIR AFTER THE TREE
# The repairs also run on the global routes, so that they see the clock as balanced.
read_constraints_after_tree
update_routes
repair_design
repair_timing -setup {*}[tool_options tree_repair_options]
repair_timing -hold -hold_margin 10 {*}[tool_options tree_repair_options]
detailed_placement
global_route -end_incremental
check_placement

# FIGURES
estimate_parasitics -global_routing
report_stage 5_cts
write_stage 5_cts
