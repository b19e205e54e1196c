source flow/common.tcl
read_stage 2_power

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, with its scan enable on scan_en and its scan input held
# on its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} continue

  # The shift-phase counter runs on the ungated clock and must count while the chains shift, so it stays
  # a plain flop outside every chain.
  if {[string match {u_test_control.phase*} [$inst getName]]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "no scan twin for $name" }
  set nets {}
  foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
  if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block [$inst getName].scan_out] }
  set inst_name [$inst getName]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  $flop setOrient $orientation
  dict for {term net} $nets { if {$net ne "NULL"} { [$flop findITerm $term] connect $net } }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
puts "SCAN swapped $swapped flops, kept $kept phase counter flops, [expr {$remaining - $kept}] other flops left"
if {$remaining != $kept} { error "[expr {$remaining - $kept}] flops have no scan twin" }
global_connect
write_stage 3_scan
