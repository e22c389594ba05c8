# fft_top timing round at one corner, on the routed database
#
# The SDC counts the port budgets from the register nearest the mean clock
# arrival. With both corners in one session that is the register nearest the
# mean at both, while sign-off times each corner in a session of its own and
# takes the register nearest that corner's mean. After the two-corner round,
# flat timing read -5.8 ps of hold at FF on the cube inputs where the round
# had read +9.1 ps, and sign-off found 10 pins over the slew limit at SS.
# Each round here loads one corner only, as sign-off does: slew and setup at
# SS, then hold at FF.

source flow/common/platform.tcl
set block fft_top
source flow/fft_top/setup.tcl
source flow/fft_top/clock.tcl
source flow/fft_top/routing.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set corner $::env(CORNER)
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
set_thread_count 4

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

read_db $build_dir/$eco_source.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]
read_spef $build_dir/$eco_source.spef
set db_block [ord::get_db_block]
report_worst_slack -max > $build_dir/reports/${eco_output}_before.txt
report_worst_slack -min >> $build_dir/reports/${eco_output}_before.txt

set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Repair at this corner
set corner_setup_margin 2
set corner_hold_margin 5
if {$corner eq "SS"} {
  repair_design
  repair_timing -setup -setup_margin $corner_setup_margin -max_buffer_percent $route_buffer_percent
} else {
  repair_timing -hold -hold_margin $corner_hold_margin -max_buffer_percent $route_buffer_percent
}
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "corner_eco: [llength $touched] nets to route again"
global_route -end_incremental

# Fill and detailed route
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement $filler_masters
check_placement -verbose
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count 4
if {![design_is_routed]} {
  error "corner_eco: the top has unrouted nets"
}
write_db $build_dir/$eco_output.odb

# The database is written first, because extraction drops the router's patches.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$eco_output.spef
read_spef $build_dir/$eco_output.spef
report_worst_slack -max > $build_dir/reports/${eco_output}_after.txt
report_worst_slack -min >> $build_dir/reports/${eco_output}_after.txt
