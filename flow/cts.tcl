source flow/corners.tcl
read_stage_corners 4_place
set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal M2-$::env(TOP_LAYER)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a branch of their own, balanced apart from the registers that talk to them.
# Their clock pins are taken off the clock here and hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin
  $pin disconnect
}

# CLOCK TREE
# SLVT buffers keep the tile's insertion within its share of the clock budget.
set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL {*}[tool_options tree_options]

# SRAMS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its nearest registers, driven from the net that feeds their leaf
# buffer, so that it is clocked through as many stages as they are. Hung on that net directly, the macro's clock
# pin slowed the net and every leaf behind it by up to 150 ps. The macro's buffer is the same cell as that leaf
# buffer: a weaker one left the macros 50 to 75 ps after the registers on the routed tile, the largest skew of the
# tree and the launch of its worst setup paths (runs/tile_back_end.rst).
set leaves {}
foreach clock_pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $clock_pin]]]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
  lappend leaves [list {*}[$inst getLocation] $net]
}
if {![llength $leaves]} { error "no register leaves after the clock tree" }
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  lassign $nearest leaf_x leaf_y net
  set leaf_buffer [[$net getFirstOutput] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]
  $pin connect $branch
  set macro [[$pin getInst] getName]
  insert_buffer -load_pins [get_pins $macro/clk] -buffer_cell [[$leaf_buffer getMaster] getName] \
    -location [list [expr {double($leaf_x) / [$block getDbUnitsPerMicron]}] [expr {double($leaf_y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name clock_macro -net_name clock_macro
  puts "CTS macro $macro on [$branch getName] beside [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName])"
}
detailed_placement

# REPAIR AFTER THE TREE
read_constraints_after_tree
estimate_parasitics -placement
repair_design
# Repairs must leave the balanced tree and the registers at its leaves where they are.
repair_timing -setup {*}[tool_options tree_repair_options]
# Hold is repaired with a margin, because flat timing of the top reads a few ps worse inside a tile than alone.
repair_timing -hold -hold_margin 10 {*}[tool_options tree_repair_options]
detailed_placement
check_placement

# FIGURES
estimate_parasitics -placement
report_stage 5_cts
write_stage 5_cts
