# Setup and hold of a routed C0 top with the SDC read before or after its parasitics
#
# The port budgets count from the register that at_mean_arrival picks when
# the SDC is read. Sign-off reads the parasitics first. The flow's final
# report reads the SDC first with both corners loaded, which can pick
# another register, so its port paths can read tens of ps apart from
# sign-off's. This reads a database both ways.
#
# Environment: PROBE_DB, PROBE_SPEF, PROBE_ORDER (spef_first or sdc_first),
# PROBE_CORNERS (SS, FF or "SS FF"), FLOW_SDC, LANE_VIEWS and BUILD_DIR.

set corners $::env(PROBE_CORNERS)
if {[llength $corners] == 2} {
  source flow/fft_top_c0/corners.tcl
} else {
  source flow/common/platform.tcl
  set block fft_top_c0
  source flow/fft_top_c0/setup.tcl
  source flow/fft_top_c0/clock.tcl
  set corner [lindex $corners 0]
  set_thread_count 2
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
      read_liberty $file
    }
  }
  foreach master $regfile_masters {
    read_liberty [macro_liberty $master]
  }
  read_liberty $lane_views/${lane_master}_$corner.lib
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
  set ::env(SIGNOFF_MODE) func
}

read_db $::env(PROBE_DB)
set ::clock_tree_built 1
if {$::env(PROBE_ORDER) eq "sdc_first"} {
  read_sdc $::env(FLOW_SDC)
}
if {[llength $corners] == 2} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(PROBE_SPEF)
  }
} else {
  read_spef $::env(PROBE_SPEF)
}
if {$::env(PROBE_ORDER) ne "sdc_first"} {
  read_sdc $::env(FLOW_SDC)
}
source $rc_settings

# Reference registers and worst paths
puts "port_budget_order: $::env(PROBE_ORDER), corners $corners"
foreach label [lsort [array names ::clock_arrival::chosen]] {
  puts "port_budget_order: reference $label"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
