# DATABASE
set database $::env(DATABASE)
set report_path $::env(REPORT)
if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no design in $database"
  exit 1
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report [open $report_path.new w]
puts $report "level [$block getName]"
puts $report "database $database"

# CELLS
# Every instance is listed by master, with the hold buffers that the hold repair names hold<N> counted apart.
puts $report "section cells"
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    set width [expr {[$master getWidth] / $micron}]
    set height [expr {[$master getHeight] / $micron}]
    dict set masters $name [list [$master getType] $width $height 0 0]
  }
  set entry [dict get $masters $name]
  lset entry 3 [expr {[lindex $entry 3] + 1}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lset entry 4 [expr {[lindex $entry 4] + 1}] }
  dict set masters $name $entry
}
foreach name [lsort [dict keys $masters]] {
  lassign [dict get $masters $name] type width height count hold
  puts $report [format "cell %s %s %.4f %.4f %d %d" $name $type $width $height $count $hold]
}

# BLOCKS
puts $report "section blocks"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    puts $report "block [$inst getName] [[$inst getMaster] getName]"
  }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters to the scan input of the next flop, to a
# block's scan_in pin (the chain then continues at the same block's scan_out pin), or to a scan_out port.
proc is_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Returns the ends reached from a net, each as {kind object inversions}.
proc chain_ends {net} {
  set ends {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item current inversions
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]] && [$port getIoType] eq "OUTPUT"} {
        lappend ends [list port $port $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst]} {
        if {$pin eq "SI"} { lappend ends [list flop $inst $inversions] }
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { lappend ends [list block $iterm $inversions] }
      } elseif {[is_repeater $inst]} {
        lappend pending [list [output_net $inst] [expr {$inversions + [is_inverter $inst]}]]
      }
    }
  }
  return $ends
}

proc bus_index {name} {
  if {![regexp {\[([0-9]+)\]$} $name -> index]} { return -1 }
  return $index
}

puts $report "section chains"
set chained {}
set ports [lsort -command {apply {{a b} { expr {[bus_index [$a getName]] - [bus_index [$b getName]]} }}} \
  [lmap port [$block getBTerms] { if {![string match scan_in* [$port getName]]} continue; set port }]]
foreach port $ports {
  set net [$port getNet]
  set flops 0
  set inversions 0
  set partition [$block getName]
  set block_chain -
  set status ok
  set end -
  while {1} {
    set ends [chain_ends $net]
    if {[llength $ends] != 1} {
      set status [expr {[llength $ends] ? "fork" : "open"}]
      set end [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
      break
    }
    lassign [lindex $ends 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      if {$flops > 0 || $block_chain ne "-"} {
        set status mixed
        set end [[$object getInst] getName]
        break
      }
      set inst [$object getInst]
      set partition [$inst getName]
      set pin_name [[$object getMTerm] getName]
      set block_chain [bus_index $pin_name]
      set exit_pin [$inst findITerm [string map {scan_in scan_out} $pin_name]]
      set net [expr {$exit_pin eq "NULL" ? "NULL" : [$exit_pin getNet]}]
      continue
    }
    if {$block_chain ne "-"} {
      set status mixed
      set end [$object getName]
      break
    }
    if {[dict exists $chained [$object getName]]} {
      set status loop
      set end [$object getName]
      break
    }
    dict set chained [$object getName] 1
    incr flops
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  puts $report "chain [$port getName] $end $status $partition $block_chain $flops $inversions"
}

# SCAN FLOPS OFF EVERY CHAIN
set unchained 0
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
puts $report "unchained $unchained"
puts $report "section end"
close $report
file rename -force $report_path.new $report_path
puts "census of [$block getName] written to $report_path"
