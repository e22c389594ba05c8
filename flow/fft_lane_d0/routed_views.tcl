# D0 lane timing view and abstract from the final database, one corner a session

# write_timing_model writes the late arcs, loaded with the top of each cell input's capacitance range.
# At FF, where the top's hold binds, make names EARLY_LIBERTY, and the cells are read from copies at
# the bottom of each range, so the view carries the early arcs.
set block $::env(BLOCK)
source flow/common/platform.tcl
source flow/$block/setup.tcl
set build_dir build/$block
set corner $::env(CORNER)
set_thread_count 4
suppress_message STA 1212

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach master $regfile_masters {
  read_lef [macro_lef $master]
}
foreach vt {LVT RVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    if {$::env(EARLY_LIBERTY) ne ""} {
      set file $::env(EARLY_LIBERTY)/[file tail [regsub {\.gz$} $file ""]]
    }
    read_liberty $file
  }
}
foreach master $regfile_masters {
  read_liberty [macro_liberty $master]
}
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role_of_corner($corner)
set ::env(SIGNOFF_MODE) func

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/final.odb
read_sdc $::env(VIEW_SDC)
source $rc_settings
read_spef $build_dir/final.$corner.spef
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib

if {$corner eq "SS"} {
  set lef_file $view_dir/$top_module.lef
  source flow/common/abstract.tcl
}
