# fft_top revision D0 clock trees, lane clock branch and timing repair at the slow and fast corners

source flow/fft_top_d0/corners.tcl
read_db $build_dir/scan.odb
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Register-file and lane clock pins off the tree
set detached {}
set lane_pins [dict create]
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $clock_detached_masters} {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  } elseif {$master eq $lane_master} {
    set iterm [$inst findITerm $clock_port]
    dict set lane_pins [$inst getName] $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -repair_clock_nets

# Register-file clock pins on the nearest leaf of their own subtree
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

set leaves [dict create]
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $leaf]} {
    dict set leaves $leaf [tree_root $leaf]
  }
}
set regfile_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set regfile_clock_nets [dict create]
foreach entry $detached {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {leaf leaf_root} $leaves {
    if {$leaf_root ne $root} {
      continue
    }
    foreach load [$leaf getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }

  # Both clock pins of a register file (25 fF each) share a buffer of their
  # own. Hung straight on a leaf, they slowed its flops' clock slew to 145 ps
  # at TT, against the kit's 60 ps.
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $regfile_clock_nets $name]} {
    set index [dict size $regfile_clock_nets]
    set buffer [odb::dbInst_create $db_block $regfile_buffer_master regfile_clock_buffer_$index]
    $buffer setLocation [expr {round($pin_x - 2 * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block regfile_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    dict set regfile_clock_nets $name $net
  }
  $iterm connect [dict get $regfile_clock_nets $name]
  puts "cts: $name/[[$iterm getMTerm] getName] on [$best getName] through its buffer"
}

# Lane clock branch
# A root buffer at the clock pin drives a trunk to one buffer in the channel
# at the gap between the lane columns, and that buffer drives one buffer at
# each lane's clock pin. The lane pins stand 91 um either side of the gap, so
# the four branches are alike. A trunk straight to all four pins clocked
# lanes 1 and 3 78 ps after lanes 0 and 2 on global-route parasitics.
set clock_net [[$db_block findBTerm $clock_port] getNet]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set port_box [[lindex [[$db_block findBTerm $clock_port] getBPins] 0] getBBox]
set lane_root [odb::dbInst_create $db_block $root_master lane_clock_root]
$lane_root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(2 * $dbu)}]
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $db_block lane_clock_trunk]
$trunk setSigType CLOCK
[$lane_root findITerm Y] connect $trunk

set gap_x [expr {([[[$db_block findInst u_lane0] getBBox] xMax] + [[[$db_block findInst u_lane1] getBBox] xMin]) / 2}]
set channel_y [expr {([[[$db_block findInst u_lane0] getBBox] yMax] + [[[$db_block findInst u_lane2] getBBox] yMin]) / 2}]
set lane_master_cell [[ord::get_db] findMaster $lane_clock_buffer]
set gap_buffer [odb::dbInst_create $db_block $lane_master_cell lane_clock_gap]
$gap_buffer setLocation $gap_x $channel_y
$gap_buffer setPlacementStatus PLACED
[$gap_buffer findITerm A] connect $trunk
set branches [odb::dbNet_create $db_block lane_clock_branches]
$branches setSigType CLOCK
[$gap_buffer findITerm Y] connect $branches

dict for {lane iterm} $lane_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $db_block $lane_master_cell lane_clock_buffer_$lane]
  $buffer setLocation $pin_x $channel_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $branches
  set branch [odb::dbNet_create $db_block lane_clock_$lane]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
}
detailed_placement
repair_clock_nets -max_wire_length $lane_clock_wire_limit

# Constraints again, now with the propagated trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Lane insertion from the lane's Liberty view, in ps
proc lane_insertion {corner} {
  global lane_views lane_master lane_insertion_spread
  set handle [open $lane_views/${lane_master}_$corner.lib]
  set text [read $handle]
  close $handle
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> path($side)]} {
      error "cts: $lane_master view $corner has no ${side}_clock_tree_path"
    }
  }
  if {$path(max) - $path(min) > $lane_insertion_spread} {
    puts "cts: the $corner lane view spreads from $path(min) to $path(max) ps and has no tree, so $path(min) ps is taken"
    return $path(min)
  }
  return [expr {($path(min) + $path(max)) / 2}]
}

# Arrival of a rising clock at a pin, midway between early and late, in ps
proc pin_arrival {pin scene} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[sta::time_sta_ui [dict get $times $::clock_port $scene]]}]
}

proc lane_skew {scene corner} {
  set register_mean [mean_clock_arrival $::clock_port $scene]
  set lane_sum 0
  set lanes [dict keys $::lane_pins]
  foreach lane $lanes {
    set lane_sum [expr {$lane_sum + [pin_arrival $lane/$::clock_port $scene]}]
  }
  set lane_mean [expr {$lane_sum / [llength $lanes]}]
  return [list $lane_mean [lane_insertion $corner] $register_mean]
}

# Lane flops and the top's flops balanced
# The lanes' flops sit a lane insertion below the lane pins. We delay
# whichever side is early by buffers at its root. That moves the top's port
# registers too, but the port budgets count from their mean arrival.
set delay_master [lindex [get_lib_cells */$delay_buffer] 0]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set port_y [expr {[$port_box yMax] / double($dbu) + 4}]
set lane_head $lane_root
set delay_count 0
set step_size 20
set previous ""
while {$delay_count < $max_delay_buffers} {
  lassign [lane_skew slow SS] lane_mean insertion register_mean
  set gap [expr {$lane_mean + $insertion - $register_mean}]
  puts [format "cts: lane pins %.1f ps, lane insertion %.1f ps, top registers %.1f ps at SS" $lane_mean $insertion $register_mean]
  if {$previous ne ""} {
    set step_size [expr {max(1.0, abs($previous - $gap))}]
  }
  if {abs($gap) < $step_size / 2 || ($previous ne "" && $gap * $previous < 0)} {
    break
  }
  set loads {}
  foreach iterm [$clock_net getITerms] {
    set to_lanes [expr {[$iterm getInst] eq $lane_head}]
    if {$to_lanes == ($gap < 0)} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $delay_master -net [get_nets [$clock_net getName]] -load_pins $loads \
    -location [list $port_x $port_y] -buffer_name clock_delay_buffer_$delay_count -net_name clock_delay_$delay_count
  if {$gap < 0} {
    set lane_head [[net_driver [[$lane_head findITerm A] getNet]] getInst]
  }
  incr delay_count
  set previous $gap
  estimate_parasitics -placement
}
puts "cts: $delay_count delay buffers at the clock root"
detailed_placement
estimate_parasitics -placement

# Port registers near the mean arrival
# The cube port registers of lanes 2 and 3 sit 300 um from the clock pin, and
# the tree clocks them about 130 ps after the mean. The port registers of a
# leaf that are off the mean get a buffer of their own.
# Registers on the core clock's port paths, as the timer finds them. C0 took the registers within six
# gates of each port and missed the detection FIFO's queue registers behind det_ready, which sign-off
# counts, so a late round had to move 109 of them onto other groups' delay chains.
proc port_register_pins {} {
  set cells [concat \
    [get_fanout -from [get_ports $::port_path_inputs] -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [get_ports $::port_path_outputs] -startpoints_only -only_cells -trace_arcs enabled]]
  # In the order of their names, so that the groups repeat from run to run
  set by_name [dict create]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [$inst getName] [$inst findITerm CLK]
    }
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc iterm_arrival {iterm} {
  return [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow]
}

proc group_arrival {iterms} {
  set sum 0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set port_groups [dict create]
set mean [mean_clock_arrival $clock_port slow]
set port_registers [port_register_pins]
puts "cts: [llength $port_registers] port registers on the core clock's port paths"
foreach iterm $port_registers {
  if {abs([iterm_arrival $iterm] - $mean) > $port_register_skew} {
    dict lappend port_groups [$iterm getNet] $iterm
  }
}
puts [format "cts: %d leaves with port registers off the mean of %.1f ps" [dict size $port_groups] $mean]

# An early group stays on its leaf, and a late one is fed from the latest
# ungated clock net within reach that leaves it early. Delay buffers make up
# the difference, and the chain is then trimmed by what the timer reads.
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

set moves {}
set reach [expr {round($port_source_reach * $dbu)}]
dict for {leaf iterms} $port_groups {
  if {[tree_root $leaf] ne $clock_net} {
    puts "cts: [llength $iterms] port registers on the gated leaf [$leaf getName] stay where they are"
    continue
  }
  set group [group_arrival $iterms]
  set stage [expr {$group - [iterm_arrival [[[net_driver $leaf] getInst] findITerm A]]}]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set candidates {}
  if {$group < $mean} {
    lappend candidates [list $leaf $group]
    set stage 0
  } else {
    foreach source $sources {
      lassign $source net arrival source_x source_y
      if {abs($source_x - $x) + abs($source_y - $y) <= $reach && $arrival + $stage <= $mean + $port_register_skew} {
        lappend candidates [list $net $arrival]
      }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
  }
  if {[llength $candidates] == 0} {
    puts "cts: no clock net within reach of the port registers on [$leaf getName]"
    continue
  }
  lappend moves [list $iterms $candidates $stage $x $y]
}

# Group buffer behind a chain of delay buffers, replacing any earlier chain
proc hang_group {iterms source delays name x y} {
  global db_block
  set chain {}
  foreach inst [$db_block getInsts] {
    if {[$inst getName] eq "${name}_buffer" || [string match ${name}_delay_buffer_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  for {set k 0} {$k <= $delays} {incr k} {
    set master [expr {$k < $delays ? $::delay_buffer : $::port_clock_buffer}]
    set buffer_name [expr {$k < $delays ? "${name}_delay_buffer_$k" : "${name}_buffer"}]
    set net_name [expr {$k < $delays ? "${name}_delay_$k" : $name}]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $buffer_name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $db_block $net_name]
    $source setSigType CLOCK
    [$buffer findITerm Y] connect $source
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $source
  }
}

# A group that is still late with no delay buffer moves to an earlier source,
# since the wire from a source at the edge of the reach is not in the first
# estimate. The latest source that makes up the lateness is taken.
set group_index 0
foreach move $moves {
  lassign $move iterms candidates stage x y
  set name port_clock_$group_index
  lassign [lindex $candidates 0] source arrival
  set delays [expr {max(0, round(($mean - $arrival - $stage) / $delay_buffer_step))}]
  for {set attempt 0} {$attempt < 8} {incr attempt} {
    hang_group $iterms $source $delays $name $x $y
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock_port slow]
    set reached [group_arrival $iterms]
    set change [expr {round(($mean - $reached) / $delay_buffer_step)}]
    if {abs($reached - $mean) <= $port_register_skew || $change == 0} {
      break
    }
    if {$delays + $change >= 0} {
      incr delays $change
      continue
    }
    set earlier ""
    foreach candidate $candidates {
      if {[lindex $candidate 1] <= $arrival - ($reached - $mean)} {
        set earlier $candidate
        break
      }
    }
    if {$earlier eq ""} {
      break
    }
    set delays [expr {max(0, round(($mean - $reached + $arrival - [lindex $earlier 1]) / $delay_buffer_step))}]
    lassign $earlier source arrival
  }
  puts [format "cts: %d port registers on %s behind %d delay buffers, %.1f ps against a mean of %.1f ps" \
    [llength $iterms] $name $delays $reached $mean]
  incr group_index
}
detailed_placement
estimate_parasitics -placement

# Port register arrivals against the mean at both corners
set handle [open $build_dir/reports/cts_port_registers.txt w]
puts $handle "register slow_offset_ps fast_offset_ps"
set slow_mean [mean_clock_arrival $clock_port slow]
set fast_mean [mean_clock_arrival $clock_port fast]
set worst_offset 0
foreach iterm $port_registers {
  set pin [[$iterm getInst] getName]/CLK
  set slow_offset [expr {[pin_arrival $pin slow] - $slow_mean}]
  puts $handle [format "%s %.1f %.1f" [[$iterm getInst] getName] $slow_offset [expr {[pin_arrival $pin fast] - $fast_mean}]]
  if {abs($slow_offset) > abs($worst_offset)} {
    set worst_offset $slow_offset
  }
}
close $handle
set handle [open $build_dir/reports/cts_port_summary.txt w]
puts $handle [format "port registers balanced %d, worst %.1f ps from the mean at SS" [llength $port_registers] $worst_offset]
close $handle

set report $build_dir/reports/cts_lanes.txt
set handle [open $report w]
puts $handle "corner lane_pins lane_insertion lane_flops top_registers"
foreach {scene corner} {slow SS fast FF} {
  lassign [lane_skew $scene $corner] lane_mean insertion register_mean
  puts $handle [format "%s %.1f %.1f %.1f %.1f" $corner $lane_mean $insertion [expr {$lane_mean + $insertion}] $register_mean]
}
close $handle

set report $build_dir/reports/cts_tree.txt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_worst_slack -max > $build_dir/reports/cts_before_repair.txt
report_tns -max >> $build_dir/reports/cts_before_repair.txt
report_worst_slack -min >> $build_dir/reports/cts_before_repair.txt
report_tns -min >> $build_dir/reports/cts_before_repair.txt

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Reports for each corner
estimate_parasitics -placement
set report $build_dir/reports/cts_slack.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach scene {slow fast} {
  set paths $build_dir/reports/cts_paths_$scene.txt
  report_checks -scenes $scene -path_delay max -format end -group_path_count 5 > $paths
  report_checks -scenes $scene -path_delay min -format end -group_path_count 5 >> $paths
}
report_clock_skew -setup >> $build_dir/reports/cts_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt
tee -file $build_dir/reports/cts_area.txt -quiet report_design_area

write_db $build_dir/cts.odb
