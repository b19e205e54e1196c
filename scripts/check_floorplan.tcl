source flow/platform.tcl
set level $::env(LEVEL)
set top_layer $::env(TOP_LAYER)
set failures 0

# A miss may stand while signoff/pending lists it as floorplan_LEVEL_ITEM.
set pending {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] \n] { lappend pending [lindex $line 0] }
  close $pending_file
}

proc result {name ok text} {
  set key floorplan_${::level}_$name
  if {!$ok && $key in $::pending} {
    puts [format "%-5s %-22s %s (listed as %s)" OPEN $name $text $key]
    return
  }
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

proc note {name text} {
  puts [format "%-5s %-22s %s" NOTE $name $text]
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef $lef } }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::micron}] }

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return [$layer getRoutingLevel]
}

# CELLS AND MACROS
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0 || ![llength $macros]} {
  result design 0 "no core or no macros in [file tail $::env(DEF)]"
  exit 1
}

# Cells closer to a macro than its keep-out, found on a coarse grid of macro boxes.
proc keepout_violations {halo} {
  set count 0
  set grown {}
  foreach macro $::macros {
    set box [$macro getBBox]
    lappend grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach cell $::cells {
    if {![$cell isPlaced]} continue
    set box [$cell getBBox]
    foreach area $grown {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr count
        break
      }
    }
  }
  return $count
}

# Signal pins by edge of the die, and the highest layer of any signal pin.
proc pin_edges {} {
  set edges {}
  set highest 0
  foreach port [$::block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set edge inside
    if {[$box yMax] >= [$::die yMax]} { set edge north }
    if {[$box yMin] <= [$::die yMin]} { set edge south }
    if {[$box xMin] <= [$::die xMin]} { set edge west }
    if {[$box xMax] >= [$::die xMax]} { set edge east }
    dict set edges [$port getName] [list $edge [um [$box xMin]] [um [$box yMin]]]
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return [list $edges $highest]
}

# Highest layer of the supply wiring.
proc supply_top_layer {} {
  set highest 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING"} { set highest [expr {max($highest, [$layer getRoutingLevel])}] }
      }
    }
  }
  return $highest
}

# SCAN CHAINS
# Each chain runs from a scan_in port through SI and QN of its flops; buffers and inverters on the way are followed.
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return NULL
}

proc check_scan {partition} {
  # The shift-phase counter counts while the chains shift, so its flops stay plain and outside every chain.
  set plain 0
  set counter 0
  set scan 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && [string match {u_test_control.phase*} [$inst getName]]} {
      incr counter
    } elseif {[string match DFF* $name]} {
      incr plain
    }
    if {[string match SDFH* $name]} { incr scan }
  }
  result scan_flops [expr {$plain == 0}] "$scan scan flops, $plain flops without scan besides $counter of the phase counter"
  set longest 0
  set chains 0
  foreach port [$::block getBTerms] {
    if {![string match scan_in* [$port getName]] || [$port getNet] eq "NULL"} continue
    set flop [next_scan_flop [$port getNet]]
    set length 0
    set seen {}
    while {$flop ne "NULL" && ![dict exists $seen [$flop getName]]} {
      dict set seen [$flop getName] 1
      incr length
      set output [[$flop findITerm QN] getNet]
      set flop [expr {$output eq "NULL" ? "NULL" : [next_scan_flop $output]}]
    }
    if {$length > 0} { incr chains }
    set longest [expr {max($longest, $length)}]
  }
  if {$chains == 0} {
    note scan_chains "$scan flops, chains not stitched yet"
  } else {
    result scan_chains [expr {$longest <= 600}] "$chains chains in the $partition, longest $longest flops (at most 600)"
  }
}

# TILE
if {$level eq "txc_tile"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result utilization [expr {$utilization >= 55.0 && $utilization <= 63.0}] \
    [format "%.1f%% cells and macros over the core (55 to 63)" $utilization]

  set near [keepout_violations [expr {round(1.9 * $micron)}]]
  result keepout [expr {$near == 0}] "$near cells within 1.9 um of a macro"

  set bad_orientation 0
  set columns {}
  foreach macro $macros {
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} { incr bad_orientation }
    set box [$macro getBBox]
    dict lappend columns [list [$box xMin] [$box xMax] $orientation] [list [$box yMin] [$box yMax]]
  }
  result macro_orientation [expr {$bad_orientation == 0}] "$bad_orientation macros neither R0 nor MY"

  # A column holds at most 126 um of macros, and stacked macros stand at least 0.96 um apart so that the router
  # can reach the lower one's pins at its top edge.
  set tallest 0.0
  set narrowest_gap 1e9
  set unpaired 0
  dict for {column spans} $columns {
    lassign $column x0 x1 orientation
    set stacked 0.0
    set previous_top {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set stacked [expr {$stacked + [um [expr {$high - $low}]]}]
      if {$previous_top ne {}} { set narrowest_gap [expr {min($narrowest_gap, [um [expr {$low - $previous_top}]])}] }
      set previous_top $high
    }
    set tallest [expr {max($tallest, $stacked)}]
    # A west column (R0, pins west) needs an east column (MY, pins east) against its back, and the reverse.
    set partner 0
    dict for {other unused} $columns {
      lassign $other ox0 ox1 oorientation
      if {$orientation eq "R0" && $oorientation eq "MY" && $ox0 == $x1} { set partner 1 }
      if {$orientation eq "MY" && $oorientation eq "R0" && $ox1 == $x0} { set partner 1 }
    }
    if {!$partner} { incr unpaired }
  }
  result macro_columns [expr {$tallest <= 126.0 && $narrowest_gap >= 0.96 - 1e-6 && $unpaired == 0}] \
    [format "most macro height in a column %.1f um (at most 126), narrowest gap between stacked macros %.2f um (at least 0.96), %d columns without a back-to-back partner" \
      $tallest $narrowest_gap $unpaired]

  lassign [pin_edges] edges highest
  set elsewhere [llength [lmap {name place} $edges { if {[lindex $place 0] eq "north"} continue; set name }]]
  result pin_sides [expr {$elsewhere == 0}] "$elsewhere signal pins off the spine (north) edge"
  result pin_layers [expr {$highest <= [layer_number $top_layer]}] "signal pins up to M$highest (at most $top_layer)"
  set supply [supply_top_layer]
  result supply_layers [expr {$supply == 6}] "supply grid up to M$supply (pins on M6)"
  result routing_layers [expr {$top_layer eq "M6"}] "the flow routes the tile up to $top_layer (M1 to M6)"
  check_scan tile
}

# TOP
if {$level eq "txc_top"} {
  set tiles [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
  set tile_count [llength $tiles]
  result tiles [expr {$tile_count == 6}] "$tile_count tiles placed"

  set bad_orientation 0
  set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach tile $tiles {
    set box [$tile getBBox]
    set north [expr {[$box yMin] > $die_mid}]
    if {($north && [$tile getOrient] ne "MX") || (!$north && [$tile getOrient] ne "R0")} { incr bad_orientation }
  }
  result tile_orientation [expr {$bad_orientation == 0}] "$bad_orientation tiles not R0 in the south row or MX in the north row"

  # Channels: gaps between neighbours in a row and from each tile to the die edge it faces.
  set widest 0.0
  foreach tile $tiles {
    set box [$tile getBBox]
    set west [expr {[$box xMin] - [$die xMin]}]
    set east [expr {[$die xMax] - [$box xMax]}]
    foreach other $tiles {
      if {$other eq $tile} continue
      set obox [$other getBBox]
      if {abs([$obox yMin] - [$box yMin]) > 1000} continue
      if {[$obox xMax] <= [$box xMin]} { set west [expr {min($west, [$box xMin] - [$obox xMax])}] }
      if {[$obox xMin] >= [$box xMax]} { set east [expr {min($east, [$obox xMin] - [$box xMax])}] }
    }
    set outer [expr {[$box yMin] > $die_mid ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
    set widest [expr {max($widest, [um $west], [um $east], [um $outer])}]
  }
  result channels [expr {$widest <= 12.0}] [format "widest channel %.1f um (at most 12)" $widest]

  set near [keepout_violations [expr {round(0.9 * $micron)}]]
  result keepout [expr {$near == 0}] "$near cells within 0.9 um of a tile"

  # The spine lies between the rows; fabric pins must lie on the west edge within it.
  set south_top [tcl::mathfunc::max {*}[lmap tile $tiles { if {[[$tile getBBox] yMin] > $die_mid} continue; [$tile getBBox] yMax }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap tile $tiles { if {[[$tile getBBox] yMin] < $die_mid} continue; [$tile getBBox] yMin }]]
  lassign [pin_edges] edges highest
  set misplaced {}
  dict for {name place} $edges {
    lassign $place edge x y
    if {[regexp {^(stream_in|l2_wr)_} $name]} {
      if {$edge ne "west" || $y < [um $south_top] || $y > [um $north_bottom]} { lappend misplaced $name }
    } elseif {$name eq "clk"} {
      if {$edge ni {south west} || $x + $y > 20.0} { lappend misplaced $name }
    } elseif {$edge ne "south"} {
      lappend misplaced $name
    }
  }
  result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
  result pin_layers [expr {$highest <= [layer_number $top_layer]}] "signal pins up to M$highest (at most $top_layer)"
  set supply [supply_top_layer]
  result supply_layers [expr {$supply == 9}] "supply grid up to M$supply (mesh on M8 and M9)"
  result routing_layers [expr {$top_layer eq "M7"}] "the flow routes the top up to $top_layer (M1 to M7)"
  check_scan top
}

if {$level ni {txc_tile txc_top}} { result level 0 "unknown level $level" }
puts "FLOORPLAN CHECK [expr {$failures ? "FAIL" : "PASS"}] ($failures failed)"
exit [expr {$failures ? 1 : 0}]
