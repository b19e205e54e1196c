# TILE STRAPS
# The tile's M5 and M6 straps, shared by the power stage, which draws them, and the floorplan, which keeps the
# macros' pin edges clear of the M5 straps. Offsets count from the core's lower left corner to the first strap's
# centre line; the second net's strap follows at the width plus the spacing.
set tile_m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set tile_m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Distance from a vertical edge at x (um) to the nearest M5 strap of either net, for a core that starts at
# core_x; zero where a strap covers the edge.
proc m5_strap_distance {x core_x} {
  set width [dict get $::tile_m5_strap width]
  set pitch [dict get $::tile_m5_strap pitch]
  set best 1e9
  foreach centre [list [dict get $::tile_m5_strap offset] \
      [expr {[dict get $::tile_m5_strap offset] + $width + [dict get $::tile_m5_strap spacing]}]] {
    set phase [expr {fmod($x - $core_x - $centre, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set from_centre [expr {min($phase, $pitch - $phase)}]
    set best [expr {min($best, max(0.0, $from_centre - $width / 2.0))}]
  }
  return $best
}
