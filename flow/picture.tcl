source flow/platform.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lef [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}] { read_lef $lef }
read_def $::env(DEF)

# PICTURE
# The supply straps would hide the cells and the signal routing, so their wires are taken out of this session.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
# Cells a few pixels wide are not drawn, so the layout is drawn four times as wide and then scaled down.
set large [file rootname $::env(IMAGE)]_large.png
save_image -width [expr {4 * $::env(WIDTH)}] $large
exec convert $large -resize $::env(WIDTH)x -colors 64 PNG8:$::env(IMAGE)
file delete $large
