# ARGUMENTS
lassign $argv top out_dir sdc_file file_list
set blackboxes {}
set extra_libs {}
foreach word [lrange $argv 4 end] {
  lassign [split $word =] key value
  switch $key {
    blackbox { lappend blackboxes $value }
    lib { lappend extra_libs $value }
    default { error "unknown argument $word" }
  }
}
file mkdir $out_dir
source flow/platform.tcl

# LIBRARIES
# The first library sets the time unit (ps), so the macro views in ns come last.
set_thread_count 8
read_liberty -dont_use $dont_use_cells {*}[corner_libs SS] {*}$extra_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list_file
set rtl_options [list -top $top]
foreach box $blackboxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/netlist.v
