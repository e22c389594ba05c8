# OpenROAD session set-up for one block at the slow and fast corners together

set block $::env(BLOCK)
source flow/common/platform.tcl
source flow/$block/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
file mkdir $build_dir/reports
set_thread_count 4
suppress_message STA 1212

# Technology, cells and macros
read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach master $regfile_masters {
  read_lef [macro_lef $master]
}

# Timing views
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
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func

proc read_constraints {sdc report} {
  tee -file $report -quiet "read_sdc $sdc"
  set handle [open $report]
  set messages [read $handle]
  close $handle
  if {[regexp -line {^.*(not found|matches nothing|Error).*$} $messages line]} {
    error "constraints: $line"
  }
}

# Worst and total slack of each corner, and its worst endpoints
proc report_corners {file} {
  set handle [open $file w]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::worst_slack_scene $corner $min_max]
      set total [sta::total_negative_slack_scene_cmd $corner $min_max]
      puts $handle [format "%-5s %-5s WNS %8.2f ps  TNS %10.2f ps" $scene $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
  close $handle
  foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 5 >> $file
    report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $file
  }
}
