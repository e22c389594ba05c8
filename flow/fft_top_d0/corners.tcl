# fft_top revision D0 session with the slow and fast corners, lanes by their views

source flow/common/platform.tcl
set block fft_top_d0
source flow/fft_top_d0/setup.tcl
source flow/fft_top_d0/clock.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach master $regfile_masters {
  read_lef [macro_lef $master]
}

# The SDC takes one register-file derate for the session. The slow one (1.5)
# also covers the fast corner, where it only makes hold more pessimistic.
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [cell_liberty $corner $vt] {
      read_liberty -corner $scene $file
    }
  }
  foreach master $regfile_masters {
    read_liberty -corner $scene [macro_liberty $master]
  }
  read_liberty -corner $scene $lane_views/${lane_master}_$corner.lib
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func

# Worst slack over both corners, then the worst endpoints of each
proc report_slack {file} {
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
  foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3 >> $file
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3 >> $file
  }
}
