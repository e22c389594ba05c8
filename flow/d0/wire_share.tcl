# Wire share of a placed level's worst setup paths: arrival at the placed stage against the same
# start and end in the synthesized netlist, both at SS with the flow's constraints and ideal clocks.
# WIRE_SHARE_STAGE is place (read place.odb, placement parasitics) or synth (read synth.v, no wire).

source flow/common/load.tcl
set stage $::env(WIRE_SHARE_STAGE)
set listing $::env(WIRE_SHARE_PATHS)
if {$stage eq "place"} {
  read_db $build_dir/place.odb
  read_sdc $::env(FLOW_SDC)
  source $rc_settings
  estimate_parasitics -placement
} else {
  foreach master [glob -nocomplain $::env(WIRE_SHARE_EXTRA_LIBS)] {
    read_liberty $master
  }
  read_verilog $build_dir/synth.v
  link_design $top_module
  read_sdc $::env(FLOW_SDC)
}

# Placed stage: the worst endpoints, one path each. Synthesized stage: the same pairs.
if {$stage eq "place"} {
  set handle [open $listing w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(WIRE_SHARE_COUNT) -endpoint_path_count 1] {
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set end [get_full_name [$path_end pin]]
    puts $handle "$start $end [format %.1f [expr {[$path arrival] * 1e12}]] [format %.1f [expr {[$path_end slack] * 1e12}]]"
  }
  close $handle
} else {
  set input [open $listing]
  set output [open $listing.synth w]
  foreach line [split [string trim [read $input]] "\n"] {
    lassign $line start end placed slack
    # A register's path starts at its clock pin.
    set from [get_pins $start]
    if {[get_property $from direction] eq "output"} {
      set from [get_cells [file dirname $start]]
    }
    set found [find_timing_paths -path_delay max -from $from -to [get_pins $end]]
    if {[llength $found] == 0} {
      puts $output "$start $end $placed missing"
      continue
    }
    set path [[lindex $found 0] path]
    puts $output "$start $end $placed [format %.1f [expr {[$path arrival] * 1e12}]]"
  }
  close $input
  close $output
}
