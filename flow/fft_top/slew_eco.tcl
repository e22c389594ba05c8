# fft_top slew and setup round at SS, on the routed database
#
# repair_design judges slew on estimated parasitics, and after two rounds
# sign-off still read 10 pins over the 320 ps limit at SS on the extracted
# ones (worst place4731/Y, 357 ps), all of them buffer outputs. This round
# reads the extracted parasitics and sizes up each driver whose output slew
# is over the limit, then repairs setup at SS with a small margin.

source flow/common/platform.tcl
set block fft_top
source flow/fft_top/setup.tcl
source flow/fft_top/clock.tcl
source flow/fft_top/routing.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set corner SS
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
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func

read_db $build_dir/$eco_source.odb
set ::clock_tree_built 1
read_sdc constraints/fft_top/func.sdc
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]
read_spef $build_dir/$eco_source.spef
set db_block [ord::get_db_block]
report_worst_slack -max > $build_dir/reports/${eco_output}_before.txt
report_check_types -max_slew -violators >> $build_dir/reports/${eco_output}_before.txt

set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Drivers over the slew limit, one size up at a time
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
for {set pass 0} {$pass < 4} {incr pass} {
  set report_file $build_dir/reports/${eco_output}_slew_$pass.txt
  report_check_types -max_slew -violators > $report_file
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  set resized 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/Y\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set inst [$db_block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      set inst [$db_block findInst $name]
    }
    if {$inst eq "NULL" || ![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
      puts "slew_eco: $name is no buffer, left alone"
      continue
    }
    set index [lsearch -exact $buffer_sizes $size]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      puts "slew_eco: $name is $size, left alone"
      continue
    }
    set bigger [lindex $buffer_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
    replace_cell [get_cells $name] [get_lib_cells */$bigger]
    puts "slew_eco: $name $size to $bigger"
    incr resized
  }
  if {$resized == 0} {
    break
  }
}
repair_timing -setup -setup_margin 3 -max_buffer_percent $route_buffer_percent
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
puts "slew_eco: [llength $touched] nets to route again"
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
  error "slew_eco: the top has unrouted nets"
}
write_db $build_dir/$eco_output.odb

# The database is written first, because extraction drops the router's patches.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$eco_output.spef
read_spef $build_dir/$eco_output.spef
report_worst_slack -max > $build_dir/reports/${eco_output}_after.txt
report_check_types -max_slew -violators >> $build_dir/reports/${eco_output}_after.txt
