# fft_top revision C0 port register clocks at SS, before the hold rounds
#
# The tree's port register groups take registers within six gates of the
# ports. Sign-off also counts the detection FIFO's queue registers, which
# det_ready reaches through the write enable, and on the release build 109
# of them sat 47 to 61 ps after the mean at SS, over the 47.15 ps limit.
# Here every register that the timer finds on a port path counts, and a leaf
# whose port registers are late gets a buffer of its own at them, fed from an
# earlier clock net within reach. The hold and slew rounds that follow repair
# what the earlier clocks move.

source flow/common/platform.tcl
set block fft_top_c0
source flow/fft_top_c0/setup.tcl
source flow/fft_top_c0/clock.tcl
source flow/fft_top_c0/routing.tcl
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
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func

# Parasitics, then constraints, as sign-off reads them
read_db $build_dir/$eco_source.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
read_spef $build_dir/$eco_source.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc iterm_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [lindex [dict get $times $::clock_port] 1]]
}

# Registers on the core clock's port paths
set inputs [get_ports {cube* det_ready}]
set outputs [get_ports {cube*_ready det_valid det_data* fault_code*}]
set register_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]]
set by_name [dict create]
foreach cell $register_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set by_name [$inst getName] [$inst findITerm CLK]
}
set clock_net [[$db_block findBTerm $clock_port] getNet]
set mean [mean_clock_arrival $clock_port]
if {[dict size $by_name] < 400} {
  error "port_skew_eco: only [dict size $by_name] port registers found"
}

proc port_register_report {file} {
  global by_name clock_port
  set mean [mean_clock_arrival $clock_port]
  set handle [open $file w]
  puts $handle [format "mean %.1f ps, %d port registers" $mean [dict size $by_name]]
  set worst 0
  dict for {name iterm} $by_name {
    set offset [expr {[iterm_arrival $iterm] - $mean}]
    puts $handle [format "%s %.1f %s" $name $offset [[$iterm getNet] getName]]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  close $handle
  puts [format "port_skew_eco: worst port register %.1f ps from the mean of %.1f ps" $worst $mean]
}
port_register_report $build_dir/reports/${eco_output}_registers_before.txt

# Late port registers by leaf
set port_skew_target 25
set groups [dict create]
dict for {name iterm} $by_name {
  set leaf [$iterm getNet]
  if {[tree_root $leaf] ne $clock_net} {
    continue
  }
  if {[iterm_arrival $iterm] - $mean > $port_skew_target} {
    dict lappend groups $leaf $iterm
  }
}
puts "port_skew_eco: [dict size $groups] leaves with port registers over $port_skew_target ps late"

# Clock buffer inputs of the core tree, as sources
set sources {}
foreach inst [$db_block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [tree_root $net] ne $clock_net} {
    continue
  }
  lassign [$input getAvgXY] found x y
  lappend sources [list $net [iterm_arrival $input] $x $y]
}

set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Each late group on a buffer of its own, fed from the source that brings it nearest the mean
set reach [expr {round($port_source_reach * $dbu)}]
set group_index 0
dict for {leaf iterms} $groups {
  set driver [net_driver $leaf]
  set master [[$driver getInst] getMaster]
  set sum 0
  set x 0
  set y 0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_arrival $iterm]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set group [expr {$sum / [llength $iterms]}]
  set stage [expr {$group - [iterm_arrival [[$driver getInst] findITerm A]]}]
  set best ""
  foreach source $sources {
    lassign $source net arrival source_x source_y
    if {$net eq $leaf || abs($source_x - $x) + abs($source_y - $y) > $reach} {
      continue
    }
    set offset [expr {$arrival + $stage - $mean}]
    if {$offset < $port_skew_target - 10 && ($best eq "" || abs($offset) < abs([lindex $best 1]))} {
      set best [list $net $offset]
    }
  }
  if {$best eq ""} {
    puts "port_skew_eco: no source within reach for the port registers on [$leaf getName]"
    continue
  }
  lassign $best source offset
  set name port_skew_$group_index
  set buffer [odb::dbInst_create $db_block $master ${name}_buffer]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $db_block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "port_skew_eco: %d port registers of %s on %s from %s, %.1f ps late, about %.1f ps after" \
    [llength $iterms] [$leaf getName] $name [$source getName] [expr {$group - $mean}] $offset]
  incr group_index
}

# Only the new buffers are legalized
set held {}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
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
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
      && ![string match port_skew_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
dict for {leaf iterms} $groups {
  lappend touched $leaf
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "port_skew_eco: [llength $touched] nets to route again"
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
  error "port_skew_eco: the top has unrouted nets"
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
port_register_report $build_dir/reports/${eco_output}_registers_after.txt
