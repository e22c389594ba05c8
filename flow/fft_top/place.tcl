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

# Lane registers. Every signal between a lane and the short leg passes one
# register in the channel, and the four lanes' registers stand at the gap
# between the lane columns, where their output pins meet. We pack them there,
# lanes 0 and 2 west of the gap and lanes 1 and 3 east of it, each on the
# side of the channel that its lane faces, and hold them through global
# placement. Fences would be the usual way, but the global placer counts
# every fixed block of the die into a fence and diverges.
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
    set cursor [expr {min($east, [$row_box xMax])}]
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

for {set k 0} {$k < 4} {incr k} {
  set lane_box($k) [[$db_block findInst u_lane$k] getBBox]
}
set channel_low [$lane_box(0) yMax]
set channel_high [$lane_box(2) yMin]
set gap_west [$lane_box(0) xMax]
set gap_east [$lane_box(1) xMin]
set channel_rows {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high && [$box xMin] < $gap_west && [$box xMax] > $gap_east} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
set channel_rows [lmap entry [lsort -integer -index 0 $channel_rows] {lindex $entry 1}]
set half [expr {[llength $channel_rows] / 2}]
set south_rows [lrange $channel_rows 0 [expr {$half - 1}]]
set north_rows [lreverse [lrange $channel_rows $half end]]
set register_width [expr {round($lane_register_width * $dbu)}]
array set lane_span [list \
  0 [list $south_rows $gap_west [expr {$gap_west - $register_width}]] \
  1 [list $south_rows [expr {$gap_east + $register_width}] $gap_east] \
  2 [list $north_rows $gap_west [expr {$gap_west - $register_width}]] \
  3 [list $north_rows [expr {$gap_east + $register_width}] $gap_east]]
set packed {}
foreach k {0 1 2 3} {
  set registers {}
  foreach inst [lane_registers [$db_block findInst u_lane$k]] {
    if {[lsearch -exact $packed $inst] < 0} {
      lappend registers $inst
      lappend packed $inst
    }
  }
  lassign $lane_span($k) rows east west
  pack_east $registers $rows $east $west
  puts "place: [llength $registers] registers of lane $k at the gap between the lane columns"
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

proc pin_span_y {pattern} {
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {$low eq "" || [$box yMin] < $low} {
        set low [$box yMin]
      }
      if {$high eq "" || [$box yMax] > $high} {
        set high [$box yMax]
      }
      set x [$box xMin]
    }
  }
  return [list $low $high $x]
}

set margin [expr {round($port_register_margin * $dbu)}]
set registers [port_registers det_*]
lassign [pin_span det_*] low high y
pack_east $registers [rows_near $low $y 20] [expr {$high + $margin}] [expr {$low - $margin}]
lappend packed {*}$registers
puts "place: [llength $registers] port registers of det_* beside their pins"

# The fault code's pins stand on the notch's west edge, so its registers go
# into the rows just below the notch's corner.
set registers [port_registers fault_code*]
set core_box [$db_block getCoreArea]
set notch_east [expr {[$lane_box(0) xMin] - round($core_margin * $dbu)}]
set notch_y [expr {[$lane_box(2) yMax]}]
pack_east $registers [rows_near [expr {$notch_east - $margin}] $notch_y 12] $notch_east [expr {$notch_east - round($port_register_reach * $dbu)}]
lappend packed {*}$registers
puts "place: [llength $registers] port registers of fault_code* below the notch's corner"

# The ready registers would otherwise stay with the flow control.
set core_west [$core_box xMin]
for {set k 0} {$k < 4} {incr k} {
  set registers [port_registers cube${k}_ready]
  lassign [pin_span_y cube${k}_ready] low high x
  pack_east $registers [rows_near [expr {$core_west + $margin}] $low 2] [expr {$core_west + 4 * $margin}] $core_west
  lappend packed {*}$registers
}

# The channel takes only repeaters between its mouth and the registers at
# the column gap, and east of them. Anything else there would sit far from
# the short leg. The blockages are soft, so that repair can still put its
# buffers there.
set reach [expr {round($port_register_reach * $dbu)}]
set mouth_x [$lane_box(0) xMin]
foreach {west east} [list [expr {$mouth_x + $reach}] [expr {$gap_west - $reach}] [expr {$gap_east + $reach}] [$lane_box(1) xMax]] {
  set blockage [odb::dbBlockage_create $db_block $west $channel_low $east $channel_high]
  $blockage setSoft
}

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
