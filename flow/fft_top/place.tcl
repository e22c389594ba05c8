# fft_top placement

source flow/common/load.tcl
read_liberty $lane_views/${lane_master}_$corner.lib
read_db $build_dir/floorplan.odb
read_constraints $::env(FLOW_SDC) $build_dir/reports/place_sdc.txt
source $rc_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Port buffers and one tie cell per load
set primary_vt [lindex $synth_vts 0]
buffer_ports -buffer_cell [cell_name BUFx4 $primary_vt]
foreach {base port} {TIELOx1 L TIEHIx1 H} {
  set tie_cell [lindex [get_lib_cells */[cell_name $base $primary_vt]] 0]
  set library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 2 $library/[get_name $tie_cell]/$port
}

# Lane registers. Every signal between a lane and the foot passes one
# register in channel 0-1, for lanes 2 and 3 as well, so that the four lanes
# stay aligned. We pack them at the channel's mouth, lane 0's along lane 0,
# lane 1's along lane 1 and the others between, and hold them there through
# global placement. Fences would be the usual way, but the global placer
# counts every fixed block of the die into a fence and diverges.
proc lane_registers {lane} {
  set found {}
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [regexp {^(clk|scan_|in_)} $pin] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set outward [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $lane} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }

      # Synthesis may leave one gate between a pin and its register (a
      # synchronous reset or an inverter), so we look one gate further.
      foreach gate_pin [$inst getITerms] {
        set gate_net [$gate_pin getNet]
        if {$gate_net eq "NULL" || $gate_net eq $net || [$gate_pin getSigType] in {POWER GROUND} || [$gate_pin isOutputSignal] != $outward} {
          continue
        }
        foreach far [$gate_net getITerms] {
          set far_master [[$far getInst] getMaster]
          if {[$far_master isSequential] && ![$far_master isBlock] && [$far isOutputSignal] != $outward} {
            lappend found [$far getInst]
          }
        }
      }
    }
  }
  return $found
}

# Fills rows from east to west, within the span, around the cells already placed
proc pack_east {insts rows east west} {
  global db_block
  set queue $insts
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set blocked {}
    foreach inst [$db_block getInsts] {
      if {![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < $east} {
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
    set cursor $east
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set x [expr {[$row_box xMin] + ($cursor - $width - [$row_box xMin]) / $site_width * $site_width}]
      foreach span [lsort -integer -decreasing -index 0 $blocked] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[$row_box xMin] + ($low - $width - [$row_box xMin]) / $site_width * $site_width}]
        }
      }
      if {$x < [$row_box xMin] || $x < $west} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend blocked [list $x [expr {$x + $width}]]
      set cursor $x
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "place: [llength $queue] registers do not fit in their rows"
  }
}

set lane_box(0) [[$db_block findInst u_lane0] getBBox]
set lane_box(1) [[$db_block findInst u_lane1] getBBox]
set channel_rows {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$lane_box(0) yMax] && [$box yMax] <= [$lane_box(1) yMin] && [$box xMin] < [$lane_box(0) xMax]} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
set channel_rows [lmap entry [lsort -integer -index 0 $channel_rows] {lindex $entry 1}]
set band [expr {[llength $channel_rows] / 4}]
set lane_rows(0) [lrange $channel_rows 0 [expr {$band - 1}]]
set lane_rows(2) [lrange $channel_rows $band [expr {2 * $band - 1}]]
set lane_rows(3) [lrange $channel_rows [expr {2 * $band}] [expr {3 * $band - 1}]]
set lane_rows(1) [lreverse [lrange $channel_rows [expr {3 * $band}] end]]
set packed {}
foreach k {0 1 2 3} {
  set registers {}
  foreach inst [lane_registers [$db_block findInst u_lane$k]] {
    if {[lsearch -exact $packed $inst] < 0} {
      lappend registers $inst
      lappend packed $inst
    }
  }
  set east [$lane_box(0) xMax]
  pack_east $registers $lane_rows($k) $east [expr {$east - round($lane_register_width * $dbu)}]
  puts "place: [llength $registers] registers of lane $k at the mouth of channel 0-1"
}

# Port registers of the fault code and the detections beside their pins. A
# port register may sit behind the port buffer and an inverter, since the
# scan flops drive QN only. They come out east to west by their pin, which
# is the order in which pack_east fills a row.
proc port_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential] && ![$master isBlock]} {
            if {[$iterm isOutputSignal] == $outward} {
              lappend found [list $pin_x $inst]
            }
          } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            foreach pin [$inst getITerms] {
              if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] ni {POWER GROUND}} {
                lappend next [$pin getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  set ordered {}
  foreach entry [lsort -integer -decreasing -index 0 $found] {
    set inst [lindex $entry 1]
    if {$inst ni $ordered} {
      lappend ordered $inst
    }
  }
  return $ordered
}

# Rows that reach x, nearest to y first
proc rows_near {x y count} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x && [$box xMax] >= $x} {
      lappend found [list [expr {abs([$box yMin] - $y)}] $row]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc pin_span {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {$low eq "" || [$box xMin] < $low} {
        set low [$box xMin]
      }
      if {$high eq "" || [$box xMax] > $high} {
        set high [$box xMax]
      }
      set y [$box yMin]
    }
  }
  return [list $low $high $y]
}

set margin [expr {round($port_register_margin * $dbu)}]
foreach pattern {fault_code* det_*} {
  set registers [port_registers $pattern]
  lassign [pin_span $pattern] low high y
  pack_east $registers [rows_near $low $y 12] [expr {$high + $margin}] [expr {$low - $margin}]
  lappend packed {*}$registers
  puts "place: [llength $registers] port registers of $pattern beside their pins"
}

# The ready registers would otherwise stay with the flow control in the foot.
set core_west [[$db_block getCoreArea] xMin]
for {set k 0} {$k < 4} {incr k} {
  set registers [port_registers cube${k}_ready]
  lassign [pin_span cube${k}_ready] low high y
  pack_east $registers [rows_near [expr {$core_west + $margin}] $y 2] [expr {$core_west + 4 * $margin}] $core_west
  lappend packed {*}$registers
}

# Channel 2-3 takes only the cube port registers of lanes 2 and 3 at its
# west end. Anything else there would sit 150 um from the foot. The blockage
# is soft because the rows under it keep their taps.
set lane_box(2) [[$db_block findInst u_lane2] getBBox]
set lane_box(3) [[$db_block findInst u_lane3] getBBox]
set blockage [odb::dbBlockage_create $db_block [expr {[$lane_box(2) xMin] + round($port_register_reach * $dbu)}] [$lane_box(2) yMax] \
  [$lane_box(2) xMax] [$lane_box(3) yMin]]
$blockage setSoft

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/global_place_slack.txt
foreach inst $packed {
  $inst setPlacementStatus PLACED
}

# Electrical repair
repair_design

# Legalization
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_slack.txt
report_tns -max >> $build_dir/reports/place_slack.txt
report_worst_slack -min >> $build_dir/reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
check_setup -verbose -unconstrained_endpoints > $build_dir/reports/place_check_setup.txt
tee -file $build_dir/reports/place_area.txt -quiet report_design_area

write_db $build_dir/place.odb

# Congestion by global routing, which is thrown away afterwards. The clock
# nets are left out, since the tree has not been built yet.
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 500 \
  -congestion_report_file $build_dir/reports/place_congestion.rpt -verbose
write_guides $build_dir/place.guide
