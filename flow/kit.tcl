set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set tech_lef $platform/lef/asap7_tech_1x_201209.lef

# flavours in use, lvt ahead of slvt so that flops and clock buffers stay lvt
# The flow builds with these two. Layouts after the leakage swap of release 1.2 hold rvt cells as well, and whatever
# reads them sets FLAVOURS to all three.
set flavours {LVT SLVT}
if {[info exists ::env(FLAVOURS)]} {
  set flavours $::env(FLAVOURS)
}
set cell_lefs [lmap vt $flavours {
  string cat $platform/lef/asap7sc7p5t_28_[dict get {LVT L SLVT SL RVT R} $vt]_1x_220121a.lef
}]

# liberty of one corner (SS, TT or FF)
proc corner_libs {corner} {
  set libs {}
  foreach vt $::flavours {
    lappend libs \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

set slow_libs [corner_libs SS]

# memories
set macro_names {fakeregfile_64x64 fakeram7_64x21}
set macro_lefs [lmap name $macro_names { string cat $platform/lef/$name.lef }]
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# cells kept out of synthesis and repair
# DFFHQx4 and the set/reset flop have no scan twin, and scan flops come in by swap after the floorplan.
# Flops stay lvt, slvt is for logic only.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DFF*_ASAP7_75t_SL
  SDF* ICG*
}

# plain flop to scan flop, by drive
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
