source flow/platform.tcl
set level $::env(LEVEL)
set database $::env(DATABASE)
set report_path $::env(REPORT)
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} { incr ::failures }
}

proc give_up {text} {
  puts "FAIL  $text"
  puts "INSERTION CHECK FAIL"
  exit 1
}

# LIMITS
# Nominal budgets per level, and the derated figures from the corner pin to every sink of the die.
set tile_insertion_limit 210.0
set tile_skew_limit 35.0
set top_insertion_limit 380.0
set top_skew_limit 30.0
set die_insertion_limit 650.0
set die_skew_limit 120.0
set early_derate 0.95
set late_derate 1.05

# DESIGN
if {$level ni {txc_tile txc_top}} { give_up "unknown level $level" }
foreach path [list $database $::env(SDC)] {
  if {![file exists $path]} { give_up "no input $path" }
}
foreach lib [corner_libs SS] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBS)]} { foreach lib $::env(BLOCK_LIBS) { read_liberty $lib } }
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $database
} else {
  read_db $database
}
read_sdc $::env(SDC)
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# OCV
set_timing_derate -early -cell_delay -net_delay $early_derate
set_timing_derate -late -cell_delay -net_delay $late_derate
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
if {$clock eq ""} { give_up "no clock clk in $::env(SDC)" }

# SINKS
# Register and macro clock pins on clk, and at the top the clock pins of the hardened tiles.
proc carries_clk {pin} {
  foreach clock [get_property [get_pins $pin] clocks] {
    if {[get_name $clock] eq "clk"} { return 1 }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[carries_clk $name]} { dict set sinks $name {} }
}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend tiles [$inst getName]
    dict set sinks [$inst getName]/clk {}
  }
}
if {![dict size $sinks]} { give_up "no sinks of clk in $database" }

# CLOCK TREE
# Each sink is walked back to the clock port through the cells that carry clk. A sink with no buffer or inverter on
# that walk hangs straight on the port or a clock gate, so the database has no clock tree yet.
set parent {}
set repeaters {}

proc driver_node {net} {
  if {[llength [$net getBTerms]]} {
    foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [$port getName] } }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return ""
}

proc node_parent {node} {
  if {[dict exists $::parent $node]} { return [dict get $::parent $node] }
  if {![string match */* $node]} {
    dict set ::parent $node ""
    return ""
  }
  set inst [$::block findInst [file dirname $node]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[carries_clk $name]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { give_up "clock cell [$inst getName] has [llength $inputs] inputs on clk" }
  set up [driver_node [[lindex $inputs 0] getNet]]
  if {$up eq ""} { give_up "clock net [[[lindex $inputs 0] getNet] getName] has no driver" }
  dict set ::parent $node $up
  if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { dict set ::repeaters $node 1 }
  return $up
}

set chains {}
set bare {}
dict for {sink -} $sinks {
  set inst_name [file dirname $sink]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { give_up "sink $sink not in the database" }
  set iterm [$inst findITerm [file tail $sink]]
  set node [driver_node [$iterm getNet]]
  if {$node eq ""} { give_up "clock pin $sink is not driven" }
  set buffered 0
  set walk [list $node]
  while {[set up [node_parent $node]] ne ""} {
    if {[dict exists $repeaters $node]} { set buffered 1 }
    set node $up
    lappend walk $node
    if {[llength $walk] > 200} { give_up "clock path of $sink does not reach a port" }
  }
  dict set chains $sink $walk
  if {!$buffered} { lappend bare $sink }
}
if {[llength $bare] == [dict size $sinks]} { give_up "no clock tree in $database" }
if {[llength $bare]} {
  result 0 "$level: [llength $bare] of [dict size $sinks] sinks of clk without a clock buffer (e.g. [lindex $bare 0])"
} else {
  result 1 "$level: [dict size $sinks] sinks of clk, each behind a clock buffer"
}

# LATENCY PER SINK
proc arrival {pin bound} {
  set value [get_property [get_pins $pin] arrival_${bound}_rise]
  if {![string is double -strict $value]} { give_up "no arrival of clk at $pin" }
  return $value
}

set late {}
set early {}
dict for {sink -} $sinks {
  dict set late $sink [arrival $sink max]
  dict set early $sink [arrival $sink min]
}

# Credit of a common node: the late and early difference of the path up to it, taken on the edge with less.
set credit {}
dict for {sink walk} $chains {
  foreach node $walk {
    if {[dict exists $credit $node] || ![string match */* $node]} continue
    set pin [get_pins $node]
    set rise [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
    set fall [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}]
    dict set credit $node [expr {min($rise, $fall)}]
  }
}

unset_timing_derate
set nominal {}
dict for {sink -} $sinks { dict set nominal $sink [arrival $sink max] }

# SINK REPORT
set report [open $report_path.sinks w]
puts $report [format "%-70s %9s %9s %9s" sink nominal early late]
foreach sink [lsort [dict keys $sinks]] {
  puts $report [format "%-70s %9.1f %9.1f %9.1f" $sink [dict get $nominal $sink] [dict get $early $sink] [dict get $late $sink]]
}
close $report

# SKEW WITH COMMON PATH REMOVED
# The worst pair meets at its last common node: for every node the largest late arrival below one branch is set
# against the smallest early arrival below another, less the node's own late and early difference.
proc common_path_skew {leaves} {
  set children {}
  set high {}
  set low {}
  dict for {leaf figures} $leaves {
    lassign $figures leaf_late leaf_early
    dict set high $leaf $leaf_late
    dict set low $leaf $leaf_early
    set child $leaf
    foreach node [dict get $::chains $leaf] {
      if {![dict exists $children $node]} { dict set children $node {} }
      if {$child ni [dict get $children $node]} { dict lappend children $node $child }
      set child $node
    }
  }
  set worst 0.0
  set order [lsort -command {apply {{a b} { expr {[llength [dict get $::depth $b]] - [llength [dict get $::depth $a]]} }}} \
    [dict keys $children]]
  foreach node $order {
    set best_high {}
    set best_low {}
    foreach child [dict get $children $node] {
      lappend best_high [list [dict get $high $child] $child]
      lappend best_low [list [dict get $low $child] $child]
    }
    set best_high [lsort -real -decreasing -index 0 $best_high]
    set best_low [lsort -real -increasing -index 0 $best_low]
    dict set high $node [lindex $best_high 0 0]
    dict set low $node [lindex $best_low 0 0]
    if {[llength $best_high] < 2} continue
    set node_credit [expr {[dict exists $::credit $node] ? [dict get $::credit $node] : 0.0}]
    foreach candidate_high [lrange $best_high 0 1] {
      foreach candidate_low [lrange $best_low 0 1] {
        if {[lindex $candidate_high 1] eq [lindex $candidate_low 1]} continue
        set skew [expr {[lindex $candidate_high 0] - [lindex $candidate_low 0] - $node_credit}]
        if {$skew > $worst} { set worst $skew }
      }
    }
  }
  return $worst
}

# Depth of every node, so that children are settled before their parents.
set depth {}
dict for {sink walk} $chains {
  for {set index 0} {$index < [llength $walk]} {incr index} {
    dict set depth [lindex $walk $index] [lrange $walk $index end]
  }
}

proc spread {figures keys} {
  set values [lmap key $keys { dict get $figures $key }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# TILE
if {$level eq "txc_tile"} {
  lassign [spread $nominal [dict keys $sinks]] nominal_min nominal_max
  lassign [spread $early [dict keys $sinks]] early_min -
  lassign [spread $late [dict keys $sinks]] - late_max
  set leaves {}
  dict for {sink -} $sinks { dict set leaves $sink [list [dict get $late $sink] [dict get $early $sink]] }
  set internal_skew [common_path_skew $leaves]
  result [expr {$nominal_max <= $tile_insertion_limit}] \
    [format "txc_tile nominal insertion %.1f ps, limit %.0f" $nominal_max $tile_insertion_limit]
  result [expr {$nominal_max - $nominal_min <= $tile_skew_limit}] \
    [format "txc_tile nominal skew %.1f ps (%.1f to %.1f), limit %.0f" [expr {$nominal_max - $nominal_min}] \
      $nominal_min $nominal_max $tile_skew_limit]
  puts [format "NOTE  txc_tile derated: early %.1f ps, late %.1f ps, skew with common path removed %.1f ps" \
    $early_min $late_max $internal_skew]
  set summary [open $report_path w]
  puts $summary [format "tile %s %.2f %.2f %.2f %.2f %.2f %d" $database $nominal_min $nominal_max $early_min $late_max \
    $internal_skew [dict size $sinks]]
  close $summary
}

# TOP AND DIE
# The die is judged from the top's tree to each tile pin plus the tile's own insertion from its run: the latest tile
# sink sits behind every pin for the late figures and the earliest for the early ones.
if {$level eq "txc_top"} {
  if {![llength $tiles]} { give_up "no tile instances in $database" }
  set tile_report $::env(TILE_LATENCY)
  if {![file exists $tile_report]} { give_up "no tile latency report $tile_report" }
  set tile_line [split [string trim [read [set handle [open $tile_report]]]]]
  close $handle
  if {[llength $tile_line] != 8 || [lindex $tile_line 0] ne "tile"} { give_up "unparsed tile latency report $tile_report" }
  lassign $tile_line - tile_database tile_nominal_min tile_nominal_max tile_early tile_late tile_skew -
  set pins [lmap tile $tiles { string cat $tile /clk }]
  lassign [spread $nominal $pins] pin_min pin_max
  foreach pin $pins {
    result [expr {[dict get $nominal $pin] <= $top_insertion_limit}] \
      [format "txc_top nominal insertion to %s %.1f ps, limit %.0f" $pin [dict get $nominal $pin] $top_insertion_limit]
  }
  result [expr {$pin_max - $pin_min <= $top_skew_limit}] \
    [format "txc_top nominal skew between tile pins %.1f ps, limit %.0f" [expr {$pin_max - $pin_min}] $top_skew_limit]

  set leaves {}
  dict for {sink -} $sinks {
    set sink_late [dict get $late $sink]
    set sink_early [dict get $early $sink]
    if {$sink in $pins} {
      set sink_late [expr {$sink_late + $tile_late}]
      set sink_early [expr {$sink_early + $tile_early}]
    }
    dict set leaves $sink [list $sink_late $sink_early]
  }
  set die_skew [expr {max([common_path_skew $leaves], $tile_skew)}]
  set die_late [tcl::mathfunc::max {*}[lmap {sink figures} $leaves { lindex $figures 0 }]]
  set die_early [tcl::mathfunc::min {*}[lmap {sink figures} $leaves { lindex $figures 1 }]]
  puts [format "NOTE  die nominal: top %.1f to %.1f ps to the tile pins, tile %.1f to %.1f ps (%s)" \
    $pin_min $pin_max $tile_nominal_min $tile_nominal_max $tile_database]
  result [expr {$die_late <= $die_insertion_limit}] \
    [format "die derated insertion %.1f ps (early %.1f), limit %.0f" $die_late $die_early $die_insertion_limit]
  result [expr {$die_skew <= $die_skew_limit}] \
    [format "die derated skew with common path removed %.1f ps, limit %.0f" $die_skew $die_skew_limit]
  set summary [open $report_path w]
  puts $summary [format "die %s %.2f %.2f %.2f" $database $die_early $die_late $die_skew]
  close $summary
}

puts "INSERTION CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
