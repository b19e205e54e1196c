source flow/common.tcl
read_stage 4_place

# TIMING MODEL
# The model keeps the scan paths for the top's test modes, so scan_en and test_mode are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
write_timing_model -library_name txc_tile_$corner -cell_name txc_tile $results/txc_tile_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/txc_tile.lef
}
