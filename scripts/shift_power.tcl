# Power of one routed level during scan shift, for the IR check of scan shift (scripts/check_ir.py).
#
# Every net toggles with a probability of one half in each shift cycle of its phase (6.667 ns), which is
# what random scan data gives at the registers; the logic behind them is taken at the same activity. Each
# SRAM draws 0.1 mW, as the plan's Power section gives for shift, in place of its Liberty power, and a
# hardened tile draws nothing here: its own run gives its share. The slow corner's libraries are read,
# at whose supply the sign-off command solves the drop.
#
# Environment: LEVEL (txc_tile or txc_top), DATABASE, SPEF, SDC (the level's shift constraints), REPORT,
# and BLOCK_LIBS at the top. The report's last line is "shift_power_mw VALUE".
source flow/platform.tcl

proc give_up {text} {
  puts "FAIL  $text"
  exit 1
}

foreach name {LEVEL DATABASE SPEF SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach name {DATABASE SPEF SDC} {
  if {![file exists $::env($name)]} { give_up "no input $::env($name)" }
}
set macro_mw 0.1
set shift_activity 0.5

foreach lib [corner_libs SS] { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBS)]} { foreach lib $::env(BLOCK_LIBS) { read_liberty $lib } }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The shift clock of the level: the tile's clk at the shift period, or the top's own phase.
set shift_clock [expr {$::env(LEVEL) eq "txc_top" ? "shift_ph3" : "clk"}]
if {[get_clocks -quiet $shift_clock] eq ""} { give_up "no clock $shift_clock in $::env(SDC)" }
set_power_activity -global -activity $shift_activity -clock $shift_clock

# Groups of the standard cells; the macros' own Liberty power is left out.
with_output_to_variable text { report_power -digits 6 }
set cells_w 0.0
set found 0
foreach line [split $text \n] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    if {![string is double -strict $total]} { give_up "unparsed power line: $line" }
    set cells_w [expr {$cells_w + $total}]
    incr found
  }
}
if {$found < 3} { give_up "report_power gave $found cell groups:\n$text" }

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { incr macros }
}
set shift_mw [expr {$cells_w * 1000.0 + $macros * $macro_mw}]
set out [open $::env(REPORT) w]
puts $out $text
puts $out [format "cells_mw %.3f" [expr {$cells_w * 1000.0}]]
puts $out [format "macros %d at %.1f mW" $macros $macro_mw]
puts $out [format "shift_power_mw %.3f" $shift_mw]
close $out
puts [format "%s scan shift power %.2f mW (cells %.2f mW, %d macros at %.1f mW)" $::env(LEVEL) $shift_mw \
  [expr {$cells_w * 1000.0}] $macros $macro_mw]
