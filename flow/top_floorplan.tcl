source flow/common.tcl

# DESIGN
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
apply_layout_hook
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# TILE AND SPINE SIZES
set tile_master [[ord::get_db] findMaster txc_tile]
if {$tile_master eq "NULL"} { error "no txc_tile abstract" }
set tile_width [expr {double([$tile_master getWidth]) / $micron}]
set tile_height [expr {double([$tile_master getHeight]) / $micron}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# OUTLINE
# Three tiles a row with 10 um channels between them and to the die edge, and a 2:1 outline, set the spine's height.
# The spine must also hold the top's cells at no more than half its area, because the feed bus and the line ports run along it.
set site_width 0.054
set row_height 0.270
set channel 10.0
set die_width [expr {3 * $tile_width + 4 * $channel}]
set spine_for_outline [expr {$die_width / 2.0 - 2 * $tile_height - 2 * $channel}]
set spine_for_cells [expr {$cell_area * 1.10 / 0.50 / $die_width}]
set spine [expr {max($spine_for_outline, $spine_for_cells)}]
set spine [expr {ceil($spine / $row_height) * $row_height}]
set die_height [expr {2 * $tile_height + $spine + 2 * $channel}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "FLOORPLAN top cells %.0f um2, tile %.1f x %.1f um, spine %.1f um (outline %.1f, cells %.1f), die %.1f x %.1f um" \
  $cell_area $tile_width $tile_height $spine $spine_for_outline $spine_for_cells $die_width $die_height]

# TILES
# Tiles 0 to 2 form the south row west to east, tiles 3 to 5 the north row, mirrored (MX) so that every tile's pins face the spine.
# Phase 0 of the scan shift then clocks the west column, phase 1 the centre and phase 2 the east.
# A tile's x must keep its pins on the top's M3 and M5 tracks as well as on the sites, so it is a multiple of 0.432 um.
set tile_grid 0.432
set south_y $channel
set north_y [expr {$channel + $tile_height + $spine}]
foreach {tile column row} {0 0 south 1 1 south 2 2 south 3 0 north 4 1 north 5 2 north} {
  set inst [$block findInst u_tile$tile]
  if {$inst eq "NULL"} { error "no instance u_tile$tile" }
  set x [expr {round(($channel + $column * ($tile_width + $channel)) / $tile_grid) * $tile_grid}]
  if {$row eq "south"} {
    place_macro -macro_name u_tile$tile -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name u_tile$tile -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# Fabric ports sit on the west edge across the spine, ring, test and reset pins on the south edge, and clk at the southwest corner.
set port_names [lmap port [$block getBTerms] { $port getName }]
set fabric [lsearch -all -inline -regexp $port_names {^(stream_in|l2_wr)_}]
set south [lsearch -all -inline -regexp $port_names {^(ring_|scan_|test_mode|mbist_|rst_n)}]

# The top's own chains follow the tiles' chains. Their ports have no connection before stitching, so each
# chain's scan_in and scan_out are spread along the south edge by hand, in step with the chains' strips.
set tile_chains [llength [lsearch -all [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in*}]]
set top_chains [expr {[llength [lsearch -all $port_names {scan_in*}]] - 6 * $tile_chains}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set bit [expr {6 * $tile_chains + $chain}]
  set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  set south [lsearch -all -inline -not -exact $south [lindex $pair 0]]
  set south [lsearch -all -inline -not -exact $south [lindex $pair 1]]
  set x [expr {($chain + 0.5) * $die_width / $top_chains}]
  set_io_pin_constraint -pin_names $pair -region bottom:[expr {max(14, $x - 8)}]-[expr {$x + 8}]
}
set spine_bottom [expr {$south_y + $tile_height}]
# The fabric pins keep 1 um off the spine's ends, because the pin placer snaps them to the nearest track.
set_io_pin_constraint -pin_names $fabric -region left:[expr {$spine_bottom + 1}]-[expr {$spine_bottom + $spine - 1}]
set_io_pin_constraint -pin_names $south -region bottom:20-[expr {$die_width - 5}]
set_io_pin_constraint -pin_names clk -region bottom:2-12
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1 -min_distance 1 -min_distance_in_tracks

write_stage 1_floorplan
