source flow/common.tcl

# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at FF in one session, so both corners are loaded before any library is read.
# A hardened block brings one timing model for each corner, named after it.
set repair_corners {SS FF}

proc block_libs_at {corner_name} {
  lmap lib $::block_libs { regsub {_SS\.lib$} $lib "_${corner_name}.lib" }
}

proc read_stage_corners {name {tree_built 0}} {
  set ::clock_tree_built $tree_built
  define_corners {*}$::repair_corners
  foreach corner_name $::repair_corners {
    foreach lib [concat [corner_libs $corner_name] [block_libs_at $corner_name]] {
      read_liberty -corner $corner_name $lib
    }
  }
  read_db $::results/$name.odb
  read_sdc $::env(SDC)
  if {$tree_built} { set_propagated_clock [all_clocks] }
  source $::platform_dir/setRC.tcl
  apply_layout_hook
}

# Options of the layout tool itself, for the tree and for the repairs behind it, come from its hook.
proc tool_options {name} {
  expr {[info exists ::$name] ? [set ::$name] : {}}
}

# Port delays count from the mean clock arrival at the registers, so the constraints are read again once a tree stands.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  apply_layout_hook
}

# The kit has one set of extraction rules, so both corners time the same parasitics.
proc extract_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

# STAGE FIGURES
proc report_stage {name} {
  set file $::results/${name}_timing.txt
  set out [open $file w]
  foreach corner_name $::repair_corners {
    puts $out [format "%s setup_wns %.1f" $corner_name [worst_slack -max -corner $corner_name]]
    puts $out [format "%s setup_tns %.1f" $corner_name [total_negative_slack -max -corner $corner_name]]
    puts $out [format "%s hold_wns %.1f" $corner_name [worst_slack -min -corner $corner_name]]
    puts $out [format "%s hold_tns %.1f" $corner_name [total_negative_slack -min -corner $corner_name]]
  }
  close $out
  foreach corner_name $::repair_corners {
    report_clock_latency -corner $corner_name -digits 1 >> $file
    report_clock_skew -corner $corner_name -digits 1 >> $file
  }
  # Clock arrival at the pins of hardened blocks, where the top's tree ends.
  set out [open $file a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm clk] eq "NULL" || [string match fakeram* [[$inst getMaster] getName]]} continue
    foreach corner_name $::repair_corners {
      with_output_to_variable text [list report_arrival -scene $corner_name -digits 1 [get_pins [$inst getName]/clk]]
      puts $out "$corner_name [$inst getName]/clk [string trim $text]"
    }
  }
  close $out
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 3 -digits 1 -corner [lindex $::repair_corners 0] >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 -corner [lindex $::repair_corners end] >> $file
}
