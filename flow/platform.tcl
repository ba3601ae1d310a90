set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# the first threshold voltage gives the flops and the clock buffers
set vt_flavors {LVT RVT SLVT}

set corner_names {ss tt ff}
array set corner_code {ss SS tt TT ff FF}

proc corner_libs {corner} {
  global lib_dir vt_flavors corner_code
  set code $corner_code($corner)
  set libs {}
  foreach vt $vt_flavors {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  }
  return $libs
}

# both SRAMs ship a typical view only, loaded at every corner
set macro_names {fakeregfile_128x64 fakeram_256x64}
proc macro_libs {} {
  global lib_dir macro_names
  set libs {}
  foreach name $macro_names {
    lappend libs $lib_dir/$name.lib
  }
  return $libs
}

proc cell_lefs {} {
  global lef_dir vt_flavors macro_names
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavors {
    set tag [string map {VT ""} $vt]
    lappend lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macro_names {
    lappend lefs $lef_dir/$name.lef
  }
  return $lefs
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, the scan and clock gate cells are placed by hand
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
