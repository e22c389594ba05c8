# Hold at one corner of the paths from the lanes' outputs to the top's registers, read through the
# lane's Liberty view (BOUNDARY_READ view) or through both netlists linked flat (BOUNDARY_READ flat).
# Both read the top's constraints as the flat timing check resolves them.

source flow/common/platform.tcl
set corner $::env(CORNER)
set read $::env(BOUNDARY_READ)
foreach vt {LVT RVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    read_liberty $file
  }
}
foreach master $regfile_masters {
  read_liberty [macro_liberty $master]
}
if {$read eq "view"} {
  read_liberty $::env(LANE_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design fft_top
} else {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes fft_top
}
read_spef $::env(TOP_SPEF)
if {$read eq "flat"} {
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_sdc $::env(TOP_SDC)

# Every top register that a lane output reaches, with its worst hold slack in ps
set handle [open $::env(BOUNDARY_OUT) w]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set outputs [get_pins -filter "direction == output" $lane/*]
  foreach path_end [find_timing_paths -through $outputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    puts $handle "$lane [get_full_name [$path_end pin]] [format %.2f [expr {[$path_end slack] * 1e12}]]"
  }
}
close $handle
