# ASAP7 kit files, read where they lie

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef
set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Corners
# Each macro view is typical only, so it is read at every corner and carries a wider derate.
set corner_tags {slow SS fast FF typical TT}
set macro_names {fakeregfile_128x64 fakeram7_64x256}

proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_libs {corner vts} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt $vts {
    lappend files $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc cell_lefs {vts} {
  set files {}
  foreach vt $vts {
    lappend files $::kit_lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc macro_lef {name} {
  return $::kit_lef_dir/$name.lef
}

proc macro_lib {name} {
  return $::kit_lib_dir/$name.lib
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. The xp and x1p cells are barred to ease routing, as the kit does, and
# scan flops and clock gates come only from the scan swap and the RTL wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
