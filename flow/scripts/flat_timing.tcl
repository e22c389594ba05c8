# Flat timing of fft_top with its four lanes, one corner and one mode a session

source flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Cells and register files of the corner
foreach vt {LVT RVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    read_liberty $file
  }
}
foreach master $regfile_masters {
  read_liberty [macro_liberty $master]
}

# Both levels' netlists, linked flat. No lane Liberty is read, so every u_lane* is its own netlist.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes fft_top

# Parasitics
read_spef $::env(TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Every loaded net must be annotated. Dangling outputs (clock-tree dummy loads, unread register-file
# bits) are in neither SPEF, so drivers without a load are left out.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set unannotated {}
set handle [open $out_dir/annotation.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets $name]
    set others 0
  } else {
    set net [[get_pins $name] net]
    set others 1
  }
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > $others} {
    lappend unannotated $name
  }
}
close $handle

# Constraints as the top's sign-off resolved them
read_sdc $::env(TOP_SDC)

report_clock_properties > $out_dir/clocks.txt
check_setup -verbose > $out_dir/check_setup.txt

# Whole design
set summary [open $out_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "unannotated [llength $unannotated]"
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"

# Paths across the lane boundary
proc worst_through {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set inputs [get_pins -filter "direction == input" $lane/*]
  set outputs [get_pins -filter "direction == output" $lane/*]
  foreach {label delay} {setup max hold min} {
    puts $summary "${lane}_into_${label} [worst_through $inputs $delay]"
    puts $summary "${lane}_out_${label} [worst_through $outputs $delay]"
  }
}
close $summary

# Reports
set boundary [get_pins -filter "direction != internal" u_lane*/*]
set paths $out_dir/paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $paths
set crossing $out_dir/boundary_paths.txt
report_checks -through $boundary -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $crossing
report_checks -through $boundary -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $crossing
report_checks -through $boundary -path_delay max -group_path_count 2 -format full_clock_expanded >> $crossing
report_checks -through $boundary -path_delay min -group_path_count 2 -format full_clock_expanded >> $crossing
if {[llength $unannotated]} {
  set handle [open $out_dir/unannotated.txt w]
  puts $handle [join $unannotated \n]
  close $handle
}
