# ASAP7 platform settings shared by every block and by Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours
array set vt_tag {LVT L RVT R SLVT SL}

proc cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_$::vt_tag($vt)_1x_220121a.lef
}

proc cell_liberty {corner vt} {
  set files {}
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend files $::liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
  return $files
}

proc cell_name {base vt} {
  return ${base}_ASAP7_75t_$::vt_tag($vt)
}

# Register files
set regfile_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

proc macro_lef {master} {
  return $::platform_dir/lef/$master.lef
}

# The register files come with a typical view only, which stands in for every corner.
proc macro_liberty {master} {
  return $::liberty_dir/$master.lib
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Rows and layers
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set rc_settings $platform_dir/setRC.tcl
set track_settings $platform_dir/openRoad/make_tracks.tcl

# Corner conditions
array set corner_volts {SS 0.63 TT 0.70 FF 0.77}
array set role_of_corner {SS slow TT typical FF fast}
