source flow/common.tcl
source flow/tile_grid.tcl
read_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 and M6 straps, and the tile's supply pins on M6 for the top's M7 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $tile_m5_strap M6 $tile_m6_strap] {
  add_pdn_stripe -grid tile -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
# EDGE STRAPS
# The rows stop at each macro pair's halo, and a row end facing the pins can stand up to a strap pitch from the
# nearest strap. The SRAM clock buffers sit there, and with 3.9 um of rail to the last strap they drew the tile's worst
# drop (0.86% at 155.5, 42.4 um). Each pin-side halo edge gets its own pair of M5 straps just outside it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $micron}]
set halo 2.0
set edge_gap 0.1
set m5_width [dict get $tile_m5_strap width]
set m5_pair [expr {2 * $m5_width + [dict get $tile_m5_strap spacing]}]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend spans [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span x0 x1
  if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1] + 2 * $halo} {
    lset columns end 1 [expr {max($x1, [lindex $columns end 1])}]
  } else {
    lappend columns [list $x0 $x1]
  }
}
foreach column $columns {
  lassign $column x0 x1
  # West edge: the pair's east strap ends edge_gap short of the halo. East edge: its west strap starts as far past.
  # A core strap already within half a micron of the new pair makes it unneeded, and would short or crowd it.
  foreach first_centre [list [expr {$x0 - $halo - $edge_gap - $m5_pair + $m5_width / 2.0}] \
                             [expr {$x1 + $halo + $edge_gap + $m5_width / 2.0}]] {
    set middle [expr {$first_centre - $m5_width / 2.0 + $m5_pair / 2.0}]
    if {[m5_strap_distance $middle $core_x] < $m5_pair / 2.0 + 0.5} continue
    add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing [dict get $tile_m5_strap spacing] \
      -pitch [dict get $tile_m5_strap pitch] -offset [expr {$first_centre - $core_x}] -number_of_straps 1
  }
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins are M4 bars across the macro, which the M5 straps above them reach.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY PIN PIECES
# Each supply pin strap is cut into abutting pieces one M7 pitch of the top long. The top's IR solver draws a block's
# current at the centre of each of its pin shapes, and with one shape a strap it drew a whole tile's current on the
# tile's centre line. The pieces spread it along the straps, as the tile's own grid draws it. The top's grid merges
# the pieces again, so its vias onto them are the same.
set piece [expr {round(10.8 * $micron)}]
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [lmap box [$bpin getBoxes] { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          for {set x $x0} {$x < $x1} {incr x $piece} {
            odb::dbBox_create $pin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
          }
        } else {
          for {set y $y0} {$y < $y1} {incr y $piece} {
            odb::dbBox_create $pin $layer $x0 $y $x1 [expr {min($y + $piece, $y1)}]
          }
        }
      }
      $pin setPlacementStatus $status
    }
  }
}
write_stage 2_power
