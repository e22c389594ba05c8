# OpenROAD session set-up for one block at one corner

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

# Timing views of the chosen corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    read_liberty $file
  }
}
foreach master $regfile_masters {
  read_liberty [macro_liberty $master]
}

# The SDC picks its register-file derate from these, as it does at sign-off.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role_of_corner($corner)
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
