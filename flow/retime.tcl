source flow/corners.tcl
set stage $::env(STAGE)
# One corner alone, or parasitics from another extraction, can be timed in place of the flow's own, so that each
# difference from sign-off's figures can be taken apart.
if {[info exists ::env(RETIME_CORNERS)] && $::env(RETIME_CORNERS) ne ""} {
  set repair_corners $::env(RETIME_CORNERS)
}
read_stage_corners $stage 1

# FIGURES
# The stage's database is left as it is, and its parasitics and figures are written under a name of their own.
if {[info exists ::env(RETIME_SPEF)] && $::env(RETIME_SPEF) ne ""} {
  read_spef $::env(RETIME_SPEF)
} else {
  extract_routed_parasitics ${stage}_retimed
}
report_stage ${stage}_retimed

# ENDPOINTS
# Every endpoint's worst setup slack at the first corner and worst hold slack at the last, so that they can be
# set beside sign-off's by pin.
set out [open $results/${stage}_retimed_endpoints.txt w]
foreach {side corner} [list max [lindex $repair_corners 0] min [lindex $repair_corners end]] {
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [format "%s %s %.1f %s %s" $side $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}
close $out
