source flow/corners.tcl
# The routed database, or the top's after its hold changes (FINISH_INPUT).
read_stage_corners [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_route"}] 1

# FILLERS
# Each threshold's cells sit in their own implant, so every flavour brings its own fillers. Decap cells fill the
# wide gaps ahead of the one- and two-site fillers, which alone took 2.7 million instances at the top and tripled the
# size of its database.
set fillers [concat {*}[lmap vt {R L SL} {
  concat [lmap size {10 6 4 2 1} { string cat DECAPx $size _ASAP7_75t_$vt }] FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}]]
filler_placement $fillers
global_connect
check_placement

# FINAL VIEWS
write_stage 6_final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v
write_sdc -map_hpins $results/6_final.sdc

# FIGURES
extract_routed_parasitics 6_final
report_stage 6_final
