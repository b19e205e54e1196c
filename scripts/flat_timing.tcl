# Flat timing of the whole die across the hierarchy: the top's routed netlist with the tile's linked into each of
# the six instances, the top's parasitics and the tile's for each instance by path, in one mode at one corner.
# A tile's views time only its ports, so this run is the one that sees paths inside the tiles against the top's
# clock tree. Paths inside a tile take the top's constraints, whose exceptions are all by clock or by port.
#
# Environment: CORNER (SS or FF), MODE, SDC, TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, REPORT.
# The last line of the report and of the log is FLAT TIMING PASS or FLAT TIMING FAIL.
source flow/platform.tcl

proc give_up {text} {
  puts "FAIL  $text"
  puts "FLAT TIMING FAIL"
  exit 1
}

foreach name {CORNER MODE SDC TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner_name $::env(CORNER)
set mode $::env(MODE)
if {$corner_name ni {SS FF}} { give_up "unknown corner $corner_name" }
foreach name {SDC TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file exists $::env($name)]} { give_up "no input $::env($name)" }
}

# DESIGN
foreach lib [corner_libs $corner_name] { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design txc_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == txc_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 6} { give_up "[llength $tiles] tile instances linked, 6 expected" }
read_spef $::env(TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }
# The port budgets count from the mean arrival of the propagated clock, here over the registers of the whole die.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FIGURES
# Setup is judged at SS and hold at FF, as in sign-off; both are reported at either corner.
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value]} { give_up "no slack found ($value): no constrained path" }
}
set judged [expr {$corner_name eq "SS" ? "setup" : "hold"}]
set wns [expr {$judged eq "setup" ? $setup_wns : $hold_wns}]

set out [open $::env(REPORT) w]
puts $out "mode $mode corner $corner_name"
puts $out [format "setup_wns %.1f" $setup_wns]
puts $out [format "setup_tns %.1f" $setup_tns]
puts $out [format "hold_wns %.1f" $hold_wns]
puts $out [format "hold_tns %.1f" $hold_tns]
close $out
# SHIFT PHASES
# In shift mode every pair of shift phases, a phase with itself included, gets its own worst setup and hold, so
# that each boundary between phases shows with its real offset.
if {$mode eq "shift"} {
  set phases [lsort [lmap clock [get_clocks shift_ph*] { get_name $clock }]]
  if {[llength $phases] != 4} { give_up "[llength $phases] shift phase clocks in $::env(SDC), 4 expected" }
  set out [open $::env(REPORT) a]
  foreach from $phases {
    foreach to $phases {
      set row "phase $from -> $to"
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
        if {[llength $paths]} {
          append row [format " %s %.1f" $kind [get_property [lindex $paths 0] slack]]
        } else {
          append row " $kind none"
        }
      }
      puts $out $row
      puts $row
    }
  }
  close $out
}

set path_type [expr {$judged eq "setup" ? "max" : "min"}]
with_output_to_variable paths { report_checks -path_delay $path_type -group_path_count 5 -digits 1 -fields {fanout} }
set out [open $::env(REPORT) a]
puts $out $paths
set verdict [expr {$wns >= 0.0 ? "PASS" : "FAIL"}]
puts [format "%s  %s %s %s WNS %.1f ps (setup %.1f, hold %.1f)" $verdict $mode $corner_name $judged $wns $setup_wns $hold_wns]
puts $out "FLAT TIMING $verdict"
close $out
puts "FLAT TIMING $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
