source flow/common.tcl
source flow/tile_grid.tcl

# DESIGN
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
apply_layout_hook
set block [ord::get_db_block]

# AREAS
# Cells are counted with their scan twins, because the flops are swapped before placement. Only registers keep
# their lane's name in the flat netlist, so each lane's share of the logic follows its share of the flops.
set micron [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set flops 0
set lane_flops [dict create 0 0 1 0 2 0 3 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
    if {[regexp {^(?:g_lane\\?\[([0-9])\\?\]\.u_lane|u_lane([0-9]))\.} [$inst getName] -> generated named]} {
      set lane [expr {$generated ne "" ? $generated : $named}]
      dict incr lane_flops $lane
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_area [dict map {lane count} $lane_flops { expr {$cell_area * $count / max($flops, 1)} }]
puts "FLOORPLAN lane flops [dict values $lane_flops] of $flops"

# OUTLINE
# Cells and macros fill 63% of the core once placed. Scan flops, taps and the placement's buffers add 5.6% to the
# synthesized cell area (18,249 against 17,288 um2 in the build of commit f521b90).
set utilization 0.63
set placement_growth 1.06
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]

# The tile's shape follows from the top: three tiles a row and two rows about an 80 um spine make a 2:1 die when
# 3 w = 4 h + 2 x 80, which with w h = core area gives the height below. A macro column stands 126 um (one map over
# one row buffer), and the strip above it along the spine edge takes the port registers and the feed fan-out.
set site_width 0.054
set row_height 0.270
set spine 80.0
set column_height 126.0
set shaped_height [expr {(-2 * $spine + sqrt(4 * $spine * $spine + 48 * $core_area)) / 8}]
set core_height [expr {ceil(max($shaped_height, $column_height + 20.0) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# Two rows of margin hold the pins on the spine edge and keep the top's straps clear of the rows.
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.0f um2 macros %.0f um2 core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

# MACRO COLUMNS
# Each pair stands back to back, the west column in R0 with its pins facing west and the east column mirrored (MY) with its pins facing east.
# West to east: lanes 0 and 1, endpoint banks, selector banks, lanes 2 and 3, with logic between the pairs.
set halo 2.0
set pairs {
  {{u_map0 u_rowbuf0} {u_map1 u_rowbuf1}}
  {{u_ep_bank0 u_ep_bank1} {u_ep_bank2 u_ep_bank3}}
  {{u_sel_bank0 u_sel_bank1} {u_sel_bank2 u_sel_bank3}}
  {{u_map2 u_rowbuf2} {u_map3 u_rowbuf3}}
}
proc macro_of {wrapper} {
  set inst [[ord::get_db_block] findInst $wrapper.u_macro]
  if {$inst eq "NULL"} { error "no macro $wrapper.u_macro in the netlist" }
  return $inst
}
proc column_width {column} {
  set width 0
  foreach wrapper $column { set width [expr {max($width, [[[macro_of $wrapper] getMaster] getWidth])}] }
  return [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The logic between the pairs is shared in proportion to its cell area: lanes 0 and 3 at the ends, lanes 1 and 2 with a third of the crossbars and tile services each, and the last third in the middle.
set macro_width 0.0
foreach pair $pairs { foreach column $pair { set macro_width [expr {$macro_width + [column_width $column]}] } }
set free_width [expr {$core_width - $macro_width - 8 * $halo}]
set lanes_total [tcl::mathop::+ {*}[dict values $lane_area]]
set shared [expr {($cell_area - $lanes_total) / 3.0}]
set region_areas [list [dict get $lane_area 0] [expr {[dict get $lane_area 1] + $shared}] $shared \
  [expr {[dict get $lane_area 2] + $shared}] [dict get $lane_area 3]]
set region_total [tcl::mathop::+ {*}$region_areas]

# The macros' pins must meet the M4 tracks, so each column starts on the 0.048 um grid, and stacked macros keep
# 0.96 um apart so that the router can reach the lower one's top pins.
set pin_grid 0.048
set stack_gap 0.96
set x $margin
set y [expr {ceil($margin / $pin_grid) * $pin_grid}]
# A pair's pin edges (the west column's west edge and the east column's east edge) keep 0.3 um from the M5
# straps: the macro grid joins a strap over the macro to its M4 supply bars, and a via there within 40 nm of a
# pin's wire breaks the M4 spacing rule. The pair moves east by whole sites until both edges are clear.
set strap_clearance 0.3
foreach pair $pairs region_area [lrange $region_areas 0 3] {
  set x [expr {$x + $free_width * $region_area / $region_total + $halo}]
  set x [expr {round($x / $site_width) * $site_width}]
  set pair_width [expr {[column_width [lindex $pair 0]] + [column_width [lindex $pair 1]]}]
  set steps 0
  while {[m5_strap_distance $x $margin] < $strap_clearance
         || [m5_strap_distance [expr {$x + $pair_width}] $margin] < $strap_clearance} {
    set x [expr {$x + $site_width}]
    if {[incr steps] > 100} { error "no place for the pair [lindex $pair 0] clear of the M5 straps" }
  }
  foreach column $pair orientation {R0 MY} {
    set column_y $y
    foreach wrapper $column {
      set inst [macro_of $wrapper]
      place_macro -macro_name [$inst getName] -location [list $x $column_y] -orientation $orientation -exact
      set column_y [expr {$column_y + double([[$inst getMaster] getHeight]) / $micron + $stack_gap}]
    }
    set x [expr {$x + [column_width $column]}]
  }
  set x [expr {$x + $halo}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Every tile pin sits on the spine edge, which is the north edge here and faces south in the mirrored north row of the top.
# The line and feed ports take the west end of that edge, which faces the merger and the dispatcher at the spine's west end.
proc port_names {patterns} {
  set names {}
  foreach port [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} { lappend names [$port getName]; break }
    }
  }
  return $names
}
set line_pins [port_names {line_*}]
set feed_pins [port_names {feed_* lane_credit* lane_done*}]
set other_pins [port_names *]
foreach name [concat $line_pins $feed_pins] {
  set other_pins [lsearch -all -inline -not -exact $other_pins $name]
}
set_io_pin_constraint -region top:10-80 -pin_names $line_pins
set_io_pin_constraint -region top:80-180 -pin_names $feed_pins
set_io_pin_constraint -region top:* -pin_names $other_pins
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

write_stage 1_floorplan
