# Clock tree and timing repair at the slow and fast corners

source flow/common/platform.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
set build_dir build/$block
set_thread_count 4
suppress_message STA 1212

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach master $regfile_masters {
  read_lef [macro_lef $master]
}

# The SDC takes one register-file derate for the session. The slow one (1.5)
# also covers the fast corner, where it only makes hold more pessimistic.
define_corners slow fast
foreach {scene corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file [cell_liberty $corner $vt] {
      read_liberty -corner $scene $file
    }
  }
  foreach master $regfile_masters {
    read_liberty -corner $scene [macro_liberty $master]
  }
}
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SIGNOFF_MODE) func

read_db $build_dir/scan.odb
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]

# Register-file clock pins off the tree
set detached {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_detached_masters} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -repair_clock_nets

# Register-file clock pins on the nearest leaf of their gate's subtree
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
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
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Constraints again, now with the propagated tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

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
