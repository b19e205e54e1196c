# SCAN PORTS
# Chains take the scan_in ports that nothing reads yet and the scan_out ports that still hang on a tie cell;
# at the top the tiles' chains run straight from the top's ports to the tile pins and are left alone.
set block [ord::get_db_block]
proc port_index {port} { regexp {\[([0-9]+)\]} [$port getName] -> index; return $index }
set chain_inputs {}
set chain_outputs {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {[string match scan_in* $name] && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend chain_inputs $port
  }
  if {[string match scan_out* $name] && $net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set source [[$driver findITerm A] getNet]
      if {$source ne "NULL"} {
        foreach tie [$source getITerms] {
          if {[regexp {^TIE} [[[$tie getInst] getMaster] getName]]} { lappend chain_outputs [list $port $driver] }
        }
      }
    }
  }
}
set chain_inputs [lsort -command {apply {{a b} { expr {[port_index $a] - [port_index $b]} }}} $chain_inputs]
set chain_outputs [lsort -command {apply {{a b} { expr {[port_index [lindex $a 0]] - [port_index [lindex $b 0]]} }}} $chain_outputs]
set chain_count [llength $chain_inputs]
if {$chain_count == 0 || [llength $chain_outputs] != $chain_count} {
  error "scan ports do not pair: $chain_count free scan_in, [llength $chain_outputs] tied scan_out"
}

# ORDER BY LOCATION
# Flops are taken in as many vertical strips as there are chains, west to east, running up one strip and down
# the next, and cut into chains of equal length. Chains then start along the die in step with the scan pins.
set flops [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
set core [$block getCoreArea]
set strip_width [expr {max(1, [$core dx] / $chain_count)}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set strip [expr {int(($x - [$core xMin]) / $strip_width)}]
  lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $flop]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
set per_chain [expr {int(ceil(double([llength $ordered]) / $chain_count))}]
if {$per_chain > 600} { puts "WARNING: $per_chain flops a chain, over the limit of 600" }

# CHAINS
# A chain never ends on the first stage of a synchronizer, which is moved to the front of its chain. Chains go to
# port pairs by place: the chain whose first flop lies furthest west takes the westmost free scan_in, and so on,
# with each chain's scan_out of the same bit.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {![llength $members]} { error "scan chain $chain is empty" }
  if {[string match *sync_stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }
  lappend chains [list [lindex [[lindex $members 0] getLocation] 0] $members]
}
set chains [lmap entry [lsort -integer -index 0 $chains] { lindex $entry 1 }]
set pairs {}
foreach port $chain_inputs output $chain_outputs {
  if {[port_index $port] != [port_index [lindex $output 0]]} { error "scan_in and scan_out bits do not pair at [$port getName]" }
  lappend pairs [list [[$port getBBox] xMin] $port $output]
}
set pairs [lsort -integer -index 0 $pairs]

# STITCH
# ASAP7 scan flops have only QN, so every chain inverts at each flop.
foreach members $chains pair $pairs {
  lassign $pair unused port output
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName].scan]
      [$flop findITerm QN] connect $net
    }
  }
  lassign $output output_port buffer
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
}
puts "SCAN [llength $ordered] flops in $chain_count chains of at most $per_chain"

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
