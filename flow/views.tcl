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

# RING INPUTS
# In shift mode the tiles' ring inputs carry no data: every register that they reach is a scan flop whose SE is at
# 1 with scan_en and test_mode at 1, so it captures its scan input. A cut of those paths in the top's shift
# constraints rests on this.
set_case_analysis 1 [get_ports {scan_en test_mode}]
set ring_input_ends [get_fanout -from [get_ports {ring_in_valid ring_in_data*}] -endpoints_only -flat]
if {[llength $ring_input_ends] == 0} { error "views: the ring inputs reach no register" }
foreach pin $ring_input_ends {
  set cell [get_cells -of_objects $pin]
  set scan_enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
  if {[get_property $pin lib_pin_name] ne "D" || [llength $scan_enable] != 1
      || [sta::pin_sim_logic_value $scan_enable] ne "1"} {
    error "views: the ring inputs reach [get_full_name $pin], which is not the data pin of a scan flop in shift"
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts "views: the ring inputs reach [llength $ring_input_ends] data pins, each of a scan flop in shift"

# RING REGISTERS
# With test_mode free, clk also reaches the ring stop's registers through the ring clock mux, as it does in the test
# modes, and the ring's own paths among them (about 1.1 ns at SS) would set the clock pin's minimum period, which the
# top checks against 833 ps in functional mode. Those paths are clocked by clk only when test_mode is 1, where the
# tile's own capture mode times them at 6,667 ps, so clk-to-clk paths into those registers are left out of the
# model here. The case analysis below proves that, with test_mode at 0 as in the functional and MBIST modes, clk
# reaches none of them. The exception names internal pins only, so it changes no arc of the model.
set ring_clock_pins [all_registers -clock ring_clk -clock_pins]
if {[llength $ring_clock_pins] == 0} { error "views: ring_clk reaches no register" }
set_case_analysis 0 [get_ports test_mode]
foreach pin $ring_clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne "ring_clk"} {
    error "views: with test_mode at 0 the ring register pin [get_full_name $pin] is clocked by {$clocks}"
  }
}
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_clocks clk] -through [all_registers -clock ring_clk -data_pins] -to [get_clocks clk]
puts "views: [llength $ring_clock_pins] ring registers, each clocked by ring_clk alone with test_mode at 0"
write_timing_model -library_name txc_tile_$corner -cell_name txc_tile $views/txc_tile_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/txc_tile.lef
}
