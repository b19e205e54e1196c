source flow/platform.tcl
set design $::env(DESIGN)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
proc read_libraries {} {
  foreach lib [concat [corner_libs $::corner] $::block_libs] { read_liberty $lib }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] { read_lef $lef }
}

# STAGES
proc read_stage {name} {
  read_libraries
  read_db $::results/$name.odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  apply_layout_hook
}

# The layout tool's own settings come from a hook of the tool set, outside the flow.
proc apply_layout_hook {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} { source $::env(LAYOUT_HOOK) }
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
