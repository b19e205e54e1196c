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
