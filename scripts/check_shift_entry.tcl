# Entry to and exit from shift: every copy of the shift phase counter and every shift clock gate must see a change
# of scan_en or test_mode in the same clk cycle. Each of the two ports must have a timed path to the D pin of every
# counter flop and to the enable of every gate, and each such path must meet setup at SS or hold at FF under the
# shift entry constraints.
#
# Environment: CORNER (SS or FF), DATABASE, SPEF, SDC, BLOCK_LIBS (the tile's view at CORNER), REPORT.
# The last line of the report and of the log is SHIFT ENTRY PASS or SHIFT ENTRY FAIL.
source flow/platform.tcl

proc give_up {text} {
  puts "FAIL  $text"
  puts "SHIFT ENTRY FAIL"
  exit 1
}

foreach name {CORNER DATABASE SPEF SDC BLOCK_LIBS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner_name $::env(CORNER)
if {$corner_name ni {SS FF}} { give_up "unknown corner $corner_name" }
foreach path [concat $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(BLOCK_LIBS)] {
  if {![file exists $path]} { give_up "no input $path" }
}

# DESIGN
foreach lib [corner_libs $corner_name] { read_liberty $lib }
foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Two flops in each of the seven counter copies, and the enable of each of the seven gates.
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_test_control\.phase_(tile|top)} $name]} {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq ""} { give_up "counter flop $name has no D pin" }
    lappend endpoints $pin
  }
}
foreach gate {u_tile_gate0 u_tile_gate1 u_tile_gate2 u_tile_gate3 u_tile_gate4 u_tile_gate5 u_top_gate} {
  set pin [get_pins -quiet u_test_control.$gate.u_icg/ENA]
  if {$pin eq ""} { give_up "no enable pin on u_test_control.$gate.u_icg" }
  lappend endpoints $pin
}
if {[llength $endpoints] != 21} { give_up "[llength $endpoints] endpoints found, 14 counter flops and 7 gates expected" }

# PATHS
set judged [expr {$corner_name eq "SS" ? "setup" : "hold"}]
set delay [expr {$judged eq "setup" ? "max" : "min"}]
set failures 0
set worst ""
set out [open $::env(REPORT) w]
puts $out "corner $corner_name $judged"
foreach port {scan_en test_mode} {
  foreach pin $endpoints {
    set target [get_full_name $pin]
    set paths [find_timing_paths -path_delay $delay -from [get_ports $port] -to $pin -group_path_count 1]
    if {![llength $paths]} {
      set row "FAIL  $port -> $target: no timed path"
      incr failures
    } else {
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack]} {
        set row "FAIL  $port -> $target: slack '$slack' is no number"
        incr failures
      } else {
        set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
        if {$slack < 0.0} { incr failures }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set row [format "%s  %s -> %s: %s slack %.1f ps" $verdict $port $target $judged $slack]
      }
    }
    puts $out $row
    puts $row
  }
}
with_output_to_variable paths {
  report_checks -path_delay $delay -from [get_ports {scan_en test_mode}] -to $endpoints -group_path_count 2 -digits 1
}
puts $out $paths
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set summary [format "%s  %s %s: %d of %d paths fail, worst slack %s ps" $verdict $corner_name $judged $failures \
  [expr {2 * [llength $endpoints]}] [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
puts $out $summary
puts $out "SHIFT ENTRY $verdict"
close $out
puts $summary
puts "SHIFT ENTRY $verdict"
exit [expr {$failures ? 1 : 0}]
