set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# CORNERS
# Slow is SS at 0.63 V and 100 C, typical TT, fast FF. Every Vt that the
# design may use is loaded, and the macros have typical views only.
set corner_names {slow typical fast}
array set corner_tag {slow SS typical TT fast FF}
set vt_tags {L R SL}
array set vt_name {L LVT R RVT SL SLVT}

proc corner_libs {corner} {
  global lib_dir corner_tag vt_tags vt_name
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vt_tags {
    set name $vt_name($vt)
    lappend libs $lib_dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $libs
}

# MACROS
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]

# PHYSICAL VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# CELL CHOICE
# Flops are LVT and must have a scan twin with the same output, so only
# DFFHQNx1-3 remain, beside DFFASRHQNx1 for the reset synchronizers,
# which stay off the chains. The platform's small drive strengths are
# barred to ease pin access, and scan flops enter only by the swap after
# the floorplan.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
  DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL
}
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set flop_vt L

# After the swap, layout may resize scan flops within LVT.
set layout_dont_use [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] \
  SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL]
