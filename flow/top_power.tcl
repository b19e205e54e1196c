source flow/common.tcl
read_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNEL GRID
# Rails and M5/M6 straps feed the top's own cells, M7 straps run over the tiles onto their M6 supply pins,
# and the M8/M9 mesh carries the bumps. The M5 pairs stand 2.7 um apart, half the tiles' pitch, so that the rails
# reach a via stack every 2.7 um: with the tiles' 5.4 um, sign-off read 1.86% of drop on VSS at a clock leaf buffer
# of the spine (clkbuf_6_6, at 123.0, 245.7 um), almost all of it along the M1 rail between two stacks.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# BUMP MESH
# Bumps sit on a 50 um grid from (25, 25), VDD and VSS alternating like a chessboard. A VDD and a VSS strap with
# centres 5.6 um apart stand about each bump row and column, so every bump lands on a strap of its own net. The
# pairs repeat every 12.5 um, a quarter of the bump pitch, at the layers' widest 2.0 um: at the bump pitch alone
# each tile's M7 straps reached the mesh only every 50 um, and the tiles' current gave 10.9% of drop.
set core_origin [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set mesh_offset [expr {22.2 - $core_origin}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.6 -pitch 12.5 -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.6 -pitch 12.5 -offset $mesh_offset -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 need a wider cut pitch than the tool's default to keep the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Vias between M8 and M9 likewise, for their own spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The halo keeps the top's M5 and M6 straps half a micron clear of each tile's edge. Cut at the edge itself, the M6
# straps ended 62 nm short of the tiles' M6 wiring, under the wide-metal spacing rule, wherever a tile's edge falls
# off the straps' own grid.
define_pdn_grid -name tiles -macro -cells txc_tile -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
write_stage 2_power
