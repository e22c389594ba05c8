# fft_top revision D0 slew and setup round at SS
#
# The corner round's SS steps, with the slew loop sizing up the driver of
# every pin over the target, loads included. After the first SS round with a
# target of 290 ps on repair_design, which inserted 153 buffers, the BUFx2
# place4581 drove 218 um across the channel, and lane 1's pin in_q_res[1]
# read 470 ps while the driver's own output read 325. Here repair_design
# keeps the kit's limit and only the sizing loop takes the tighter target.
#
# Sign-off times each corner in a session of its own and reads the parasitics
# before the SDC, whose port budgets count from the register nearest the mean
# clock arrival. A0's rounds read the SDC first and took a reference register
# 31 ps away from sign-off's at FF, so here the SPEF goes in before the SDC.

source flow/common/platform.tcl
set block fft_top_d0
source flow/fft_top_d0/setup.tcl
source flow/fft_top_d0/clock.tcl
source flow/fft_top_d0/routing.tcl
source flow/common/route_access.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set corner SS
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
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

# Parasitics, then constraints
read_db $build_dir/$eco_source.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
read_spef $build_dir/$eco_source.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]

set before_report $build_dir/reports/${eco_output}_before.txt
report_worst_slack -max > $before_report
report_worst_slack -min >> $before_report
report_tns -max >> $before_report
report_check_types -max_slew -max_capacitance -violators >> $before_report

set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental


# Slew at SS
# Each pin over the target has the buffer that drives its net sized up one
# step, for up to four passes.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f}
set slew_target 290
repair_design
set_max_transition $slew_target [current_design]
for {set pass 0} {$pass < 4} {incr pass} {
  set report_file $build_dir/reports/${eco_output}_slew_$pass.txt
  report_check_types -max_slew -violators > $report_file
  set handle [open $report_file]
  set report [read $handle]
  close $handle
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set plain [string map {\\ {}} $pin_name]
    set net ""
    foreach pattern [list $plain [string map {[ \\[ ] \\]} $plain]] {
      if {$net eq "" && [get_pins -quiet $pattern] ne ""} {
        set net [get_nets -of_objects [get_pins $pattern]]
      }
      if {$net eq "" && [get_ports -quiet $pattern] ne ""} {
        set net [get_nets -quiet $pattern]
      }
    }
    if {$net eq ""} {
      puts "slew_eco: $pin_name not found, left alone"
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter direction==output] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set resized 0
  foreach name [lsort -unique $drivers] {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$db_block findInst [string map {\\ {}} $name]]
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
    replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] [get_lib_cells */$bigger]
    puts "slew_eco: $name $size to $bigger"
    incr resized
  }
  if {$resized == 0} {
    break
  }
}

# The resized buffers' nets get global routes before the setup repair,
# which builds its wire trees from them.
global_route -end_incremental
global_route -start_incremental

# Repair at this corner
set corner_setup_margin 3
set corner_hold_margin 5
if {$corner eq "SS"} {
  repair_timing -setup -setup_margin $corner_setup_margin -max_buffer_percent $route_buffer_percent
} else {
  repair_timing -hold -hold_margin $corner_hold_margin -max_buffer_percent $route_buffer_percent
}
# Only new and resized cells are legalized, so that the clock trees stay where they were routed.
set held {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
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
set after_report $build_dir/reports/${eco_output}_after.txt
report_worst_slack -max > $after_report
report_worst_slack -min >> $after_report
report_tns -max >> $after_report

# At FF this report stopped the first hold round with 'invalid command name
# "o_output.spef"' after its database and SPEF were written. Slew and load
# bind at SS only.
if {$corner eq "SS"} {
  report_check_types -max_slew -max_capacitance -violators >> $after_report
}
