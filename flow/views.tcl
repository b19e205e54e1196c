source flow/common.tcl
set flow_stage views

# ONE CORNER
# Each timing model is written in a session of its own, because with several corners loaded every model would take
# the slow corner's clock-to-output. The constraints come without drivers (TIMING_MODEL), so that the clock port's
# driving cell is not counted into every arc.
if {![info exists ::env(TIMING_MODEL)]} { error "views need TIMING_MODEL set, for constraints without drivers" }
set views $::env(VIEWS)
file mkdir $views
read_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
apply_layout_hook
read_spef $results/6_final.spef

# TIMING MODEL
# The model keeps the scan paths for the top's test modes, so scan_en and test_mode are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]
write_timing_model -library_name txc_tile_$corner -cell_name txc_tile $views/txc_tile_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/txc_tile.lef
}
