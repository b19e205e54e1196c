source flow/common.tcl

# DESIGN
read_libraries
read_db $results/4_place.odb
read_sdc $::env(MODE_SDC)
source $platform_dir/setRC.tcl
apply_layout_hook

# TIMING
set report $results/4_place_timing_$::env(MODE).txt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
