# KIT FILES
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# LIBERTY BY CORNER
# The fakeram views are typical only and serve every corner, with a 10% derate in the constraints.
proc corner_libs {corner} {
  set files {}
  foreach vt {R L SL} {
    foreach group {AO OA SIMPLE} {
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return [concat $files $::macro_libs]
}

# CELLS NOT USED
# DFFHQx4 and the latches have no scan twin, and the flops with asynchronous set or reset none either.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
