# fft_top revision C0 floorplan on an L-shaped die, derived from the C0 lane

source flow/common/load.tcl
read_lef $lane_views/$lane_master.lef
read_liberty $lane_views/${lane_master}_$corner.lib
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints $::env(FLOW_SDC) $build_dir/reports/floorplan_sdc.txt
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Lane block in the long leg, two rows of two around one channel. The rows
# and the long leg's top follow from the lane alone.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set row_y(0) $core_margin
set row_y(1) [snap_up [expr {$row_y(0) + $lane_height + $channel_height}] $row_height]
set channel_low [expr {$row_y(0) + $lane_height}]
set channel_high $row_y(1)
set leg_top [snap_up [expr {$row_y(1) + $lane_height + $core_margin}] $row_height]

# Register files by master and bank
set banks {}
set fifos {}
foreach inst [$db_block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks $inst }
    fakeregfile_64x64 { lappend fifos $inst }
  }
}
if {[llength $banks] != 4 || [llength $fifos] != 1} {
  error "floorplan: expected four bank register files and one FIFO, found [llength $banks] and [llength $fifos]"
}
set fifo [lindex $fifos 0]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set fifo_width [microns [[$fifo getMaster] getWidth]]
set fifo_height [microns [[$fifo getMaster] getHeight]]

# The register files' M4 pins sit 0.06 um above a multiple of 0.144 um, so a
# y origin on a multiple of 2.16 um puts them on the top's M4 tracks.
set macro_grid_y 2.16
set level_y(low) $macro_grid_y
set level_y(high) [snap_up [expr {$macro_grid_y + $bank_height}] $macro_grid_y]
set bank_top [expr {$level_y(high) + $bank_height}]

# Top's own cells as synthesized, the lanes and register files left out
set cell_area 0.0
set cell_count 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc box_area {a} {
  lassign $a x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Box, banks and FIFO for one width of the short leg. The west lane column
# starts on a multiple of 0.576 um, the common pitch of M3, M5 and M7, so that
# its lanes' pins land on the top's vertical tracks, and the leg's height sets
# the notch to its share of the box. The banks stand in two columns of two at
# the leg's east side, pins facing west, and the FIFO on the south edge by the
# det_* pins. When the leg widens, the FIFO moves east with the banks, so that
# its halo still overlaps the west bank column's and no rows too narrow for
# the power grid's straps stand between them.
proc leg_plan {width} {
  global column_x bank_x notch_x die_width die_height fifo_x
  global lane_width lane_height column_gap site_width row_height core_margin leg_top notch_share
  global bank_edge_gap bank_gap bank_width fifo_offset leg_width
  set column_x(0) [snap_up $width 0.576]
  set column_x(1) [snap_up [expr {$column_x(0) + $lane_width + $column_gap}] $site_width]
  set notch_x $column_x(0)
  set die_width [snap_up [expr {$column_x(1) + $lane_width + $core_margin}] $site_width]
  set die_height [snap_up [expr {($die_width - $notch_x) * $leg_top / ((1.0 - $notch_share) * $die_width - $notch_x)}] $row_height]
  set bank_x(1) [expr {$core_margin + [snap_down [expr {$notch_x - $bank_edge_gap - $bank_width - $core_margin}] $site_width]}]
  set bank_x(0) [expr {$core_margin + [snap_down [expr {$bank_x(1) - $bank_gap - $bank_width - $core_margin}] $site_width]}]
  set shift [expr {$notch_x - [snap_up $leg_width 0.576]}]
  set fifo_x [expr {$core_margin + [snap_down [expr {$fifo_offset + $shift - $core_margin}] $site_width]}]
}

# Room in the short leg. Its rows are those west of the notch's edge, less
# the register files and their halos. Every top cell is counted here, though
# the lane registers and the power sum will stand in the channel.
proc leg_fit {} {
  global bank_x fifo_x notch_x die_height leg_top core_margin macro_halo macro_grid_y bank_width fifo_width fifo_height
  global bank_top channel_low cell_area leg_cell_growth leg_utilization_limit
  set rows [expr {($notch_x - $core_margin) * ($leg_top - 2 * $core_margin) + ($notch_x - 2 * $core_margin) * ($die_height - $leg_top)}]
  set bank_box [list [expr {$bank_x(0) - $macro_halo}] $core_margin [expr {$bank_x(1) + $bank_width + $macro_halo}] [expr {$bank_top + $macro_halo}]]
  set fifo_box [list [expr {$fifo_x - $macro_halo}] $core_margin [expr {$fifo_x + $fifo_width + $macro_halo}] [expr {$macro_grid_y + $fifo_height + $macro_halo}]]
  set free [expr {$rows - [box_area $bank_box] - [box_area $fifo_box] + [box_overlap $bank_box $fifo_box]}]
  set utilization [expr {$cell_area * $leg_cell_growth / $free}]
  set fifo_gap [expr {$bank_x(0) - $fifo_x - $fifo_width}]
  return [dict create \
    banks [expr {$bank_top + $macro_halo <= $channel_low && $bank_x(0) - $macro_halo >= $core_margin}] \
    fifo [expr {$fifo_gap >= 0 && $fifo_gap <= 2 * $macro_halo}] \
    cells [expr {$utilization <= $leg_utilization_limit}] \
    free $free utilization $utilization fifo_gap $fifo_gap]
}

set report [open $build_dir/reports/floorplan_leg.txt w]
puts $report [format "cells %d area %.1f growth %.2f limit %.2f" $cell_count $cell_area $leg_cell_growth $leg_utilization_limit]
puts $report [format "banks top %.3f halo %.3f mouth %.3f" $bank_top $macro_halo $channel_low]
puts $report "width banks fifo fifo_gap free_rows utilization cells"
set width $leg_width
while {1} {
  leg_plan $width
  set fit [leg_fit]
  set verdict {}
  foreach item {banks fifo cells} {
    lappend verdict [expr {[dict get $fit $item] ? "fit" : "miss"}]
  }
  puts $report [format "%.3f %s %s %.3f %.1f %.3f %s" $notch_x {*}[lrange $verdict 0 1] [dict get $fit fifo_gap] \
    [dict get $fit free] [dict get $fit utilization] [lindex $verdict 2]]
  puts [format "floorplan: short leg %.3f um wide, bank columns up to %.3f um under the mouth at %.3f um (%s), FIFO %.3f um from the banks (%s), cells at %.1f%% of %.0f um2 of rows (%s)" \
    $notch_x [expr {$bank_top + $macro_halo}] $channel_low [lindex $verdict 0] [dict get $fit fifo_gap] [lindex $verdict 1] \
    [expr {100.0 * [dict get $fit utilization]}] [dict get $fit free] [lindex $verdict 2]]
  if {![dict get $fit banks] && $bank_top + $macro_halo > $channel_low} {
    close $report
    error [format "floorplan: the bank columns and their halo reach %.3f um, above the mouth at %.3f um, and a wider leg does not lower them" \
      [expr {$bank_top + $macro_halo}] $channel_low]
  }
  if {"miss" ni $verdict} {
    break
  }
  set width [expr {$width + $leg_step}]
  if {$width > $leg_width_limit} {
    close $report
    error "floorplan: the short leg would be wider than $leg_width_limit um"
  }
}
close $report

set notch_area [expr {($die_width - $notch_x) * ($die_height - $leg_top)}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), short leg %.3f um wide, channel %.3f um, notch %.1f%% of the box" \
  $die_width $die_height [expr {$die_width * $die_height}] $notch_x [expr {$channel_high - $channel_low}] \
  [expr {100.0 * $notch_area / ($die_width * $die_height)}]]
puts [format "floorplan: notch x %.3f to %.3f um, y %.3f to %.3f um" $notch_x $die_width $leg_top $die_height]

set die_outline [list 0 0 $die_width 0 $die_width $leg_top $notch_x $leg_top $notch_x $die_height 0 $die_height]
set core_outline {}
foreach {x y} $die_outline {
  lappend core_outline [expr {$x > 0 ? $x - $core_margin : $core_margin}] [expr {$y > 0 ? $y - $core_margin : $core_margin}]
}
initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source $track_settings

# Lanes, oriented so that their output ends meet at the gap between the
# columns and their pins face the channel
array set lane_place {
  0 {0 0 R0}
  1 {1 0 MY}
  2 {0 1 MX}
  3 {1 1 R180}
}
for {set k 0} {$k < 4} {incr k} {
  lassign $lane_place($k) column row orient
  place_macro -macro_name u_lane$k -location [list $column_x($column) $row_y($row)] -orientation $orient
  [$db_block findInst u_lane$k] setPlacementStatus FIRM
}

# Banks between the south edge and the channel's mouth. Rows between a bank's
# halo and the south edge would be too narrow for the power grid's straps.
foreach inst $banks {
  if {![regexp {bank([01])_(low|high)} [$inst getName] -> bank level]} {
    error "floorplan: [$inst getName] is no bank half"
  }
  place_macro -macro_name [$inst getName] -location [list $bank_x($bank) $level_y($level)] -orientation R0
  $inst setPlacementStatus FIRM
}

# Detection FIFO on the south edge, its pins facing the det_* port registers
place_macro -macro_name [$fifo getName] -location [list $fifo_x $macro_grid_y] -orientation R0
$fifo setPlacementStatus FIRM

# No cells or rows within a halo of a register file. The macro grid's M5 straps
# cover the register files only, so rails there reach the M5 straps only
# far away; the rows between the stacked bank halves held a row of buffers
# that read 44 mV of static drop in a drop probe of the placed top.
# The rows under each such box are cut, so that no tap stands there either.
proc cut_rows_under {x0 y0 x1 y1} {
  global db_block
  set crossing {}
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend crossing $row
    }
  }
  foreach row $crossing {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $db_block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $db_block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
}

proc block_area {x0 y0 x1 y1} {
  odb::dbBlockage_create $::db_block $x0 $y0 $x1 $y1
  cut_rows_under $x0 $y0 $x1 $y1
}

set core_box [$db_block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks [list $fifo]] {
  set box [$inst getBBox]
  block_area [expr {max([$box xMin] - $halo, [$core_box xMin])}] [expr {max([$box yMin] - $halo, [$core_box yMin])}] \
    [expr {min([$box xMax] + $halo, [$core_box xMax])}] [expr {min([$box yMax] + $halo, [$core_box yMax])}]
}

# The gap between the lane columns has no rows beside the lanes, only where
# the channel crosses it.
set gap_west [[[$db_block findInst u_lane0] getBBox] xMax]
set gap_east [[[$db_block findInst u_lane1] getBBox] xMin]
foreach row {0 1} {
  set box [[$db_block findInst u_lane[expr {2 * $row}]] getBBox]
  block_area $gap_west [$box yMin] $gap_east [$box yMax]
}

# Taps, with rows kept clear of the blocks' pins
set tap_cell [cell_name TAPCELL [lindex $synth_vts 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $lane_halo

# Pins, each group in name order along its edge on the tracks of its layer.
# place_pins crashes on a polygon die once a pin region is given, so every
# pin is placed here.
proc place_pin_row {patterns layer edge start spacing} {
  global db_block dbu pin_depth placed_ports notch_x
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track_grid [$db_block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$track_grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$track_grid getGridPatternX 0] origin count pitch
  }
  set origin [microns $origin]
  set pitch [microns $pitch]
  set width [microns [$tech_layer getWidth]]
  set names {}
  set last $start
  foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![info exists placed_ports($name)]} {
        lappend names $name
        break
      }
    }
  }
  set position [expr {$origin + ceil(($start - $origin) / $pitch - 1e-6) * $pitch}]
  foreach name [lsort -dictionary $names] {
    switch $edge {
      west {
        set location [list [expr {$pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
      south {
        set location [list $position [expr {$pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
      notch {
        set location [list [expr {$notch_x - $pin_depth / 2}] $position]
        set size [list $pin_depth $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set placed_ports($name) 1
    set last $position
    set position [expr {$position + $spacing * $pitch}]
  }
  return $last
}

# Cube streams on the west edge around the channel's height, in the order in
# which their lanes' inputs leave the channel: lane 0 south, lane 2 north, and
# lanes 1 and 3, whose inputs run to the channel's east end, between them.
set cube_order {0 1 3 2}
set cube_pins [llength [get_ports cube*]]
set cube_grid [$db_block findTrackGrid [[ord::get_db_tech] findLayer $cube_pin_layer]]
set cube_pitch [expr {$cube_pin_spacing * [microns [lindex [$cube_grid getGridPatternY 0] 2]]}]
set cube_start [expr {($channel_low + $channel_high) / 2 - $cube_pins * $cube_pitch / 2}]
foreach k $cube_order {
  set last [place_pin_row cube${k}_* $cube_pin_layer west $cube_start $cube_pin_spacing]
  set cube_start [expr {$last + $cube_pitch}]
}

# South edge of the short leg: detections by the FIFO, then clock and reset,
# then ring and scan
set last [place_pin_row {det_*} $south_pin_layer south $south_pin_start $south_pin_spacing]
set last [place_pin_row {clk rst_n} $south_pin_layer south [expr {$last + 1.0}] [expr {2 * $south_pin_spacing}]]
set last [place_pin_row {ring_* scan_*} $south_pin_layer south [expr {$last + 1.0}] $south_pin_spacing]
if {$last > $notch_x - $core_margin} {
  error "floorplan: the south pins reach x $last um, past the short leg"
}

# Fault code on the notch's west edge at its south end, nearest the mouth
place_pin_row {fault_code*} $notch_pin_layer notch [expr {$leg_top + 0.5}] $notch_pin_spacing

set unplaced {}
foreach bterm [$db_block getBTerms] {
  if {![info exists placed_ports([$bterm getName])]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

source flow/fft_top/pdn.tcl
source flow/common/scan.tcl

write_db $build_dir/floorplan.odb

# Mouth of the channel
# Every signal between the lanes and the short leg crosses the line where the
# channel opens west. The cells that stand in the channel are the lane
# registers, the capture registers and the power sum, so a net crosses when
# it joins one of them or a lane to any other cell or port. We count those
# nets, and the long ones among them that end more than a lane's width from
# the mouth, against the free horizontal tracks that the global router sees
# there once the power grid is built.
# Synthesis keeps module names on registers only, so the channel's logic
# between its registers is found by connection: cells fed from the channel
# whose outputs reach a channel register again.
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

set channel_cells [dict create]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master || [regexp {^(g_channel|g_capture)\\?\[|^u_power_sum\.} [$inst getName]]} {
    dict set channel_cells $inst 1
  }
}
set fed [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $channel_cells $inst] || [dict exists $fed $inst] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set from_channel 0
    foreach iterm [signal_pins $inst] {
      if {[$iterm isOutputSignal] || [[$iterm getNet] getName] eq "scan_en"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && ([dict exists $channel_cells [$other getInst]] || [dict exists $fed [$other getInst]])} {
          set from_channel 1
        }
      }
    }
    if {$from_channel} {
      dict set fed $inst 1
      set changed 1
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $fed] {
    if {[dict exists $channel_cells $inst]} {
      continue
    }
    foreach iterm [signal_pins $inst] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal] && [dict exists $channel_cells [$other getInst]]} {
          dict set channel_cells $inst 1
          set changed 1
        }
      }
    }
  }
}
puts "floorplan: [dict size $channel_cells] cells and lanes stand in the channel"

set gap_x [expr {($gap_west + $gap_east) / 2.0 / $dbu}]
set crossing 0
set long 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq $clock_port} {
    continue
  }
  set inside 0
  set outside [llength [$net getBTerms]]
  set reach 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $channel_cells $inst]} {
      incr inside
      if {[[$inst getMaster] getName] eq $lane_master} {
        lassign [$iterm getAvgXY] found x y
        set x [microns $x]
      } else {
        set x $gap_x
      }
      set reach [expr {max($reach, $x - $notch_x)}]
    } else {
      incr outside
    }
  }
  if {$inside > 0 && $outside > 0} {
    incr crossing
    if {$reach > $lane_width} {
      incr long
    }
  }
}

# The global router's grid is read with every cell put at one spot in the
# short leg, so that only the nets to lanes and ports are routed. Its stored
# capacity leaves the layer adjustment out, so we take that off here.
set park_x [expr {round(($core_margin + 10.0) * $dbu)}]
set park_y [expr {round(($channel_high + 40.0) * $dbu)}]
foreach inst [$db_block getInsts] {
  if {![$inst isPlaced]} {
    $inst setLocation $park_x $park_y
    $inst setPlacementStatus PLACED
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
if {[catch {global_route -allow_congestion -congestion_iterations 0} message]} {
  puts "floorplan: global routing for its grid stopped: $message"
}
set grid [$db_block getGCellGrid]
if {$grid eq "NULL"} {
  error "floorplan: no global-routing grid to read the mouth's tracks from"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set mouth_column [expr {[lsearch -sorted -integer -bisect $grid_x [expr {round(($notch_x + 1.0) * $dbu)}]]}]

set report [open $build_dir/reports/floorplan_mouth.txt w]
puts $report [format "mouth x %.3f um, y %.3f to %.3f um, gcell column %d" $notch_x $channel_low $channel_high $mouth_column]
set free_total 0
set free_long 0
foreach layer_name $mouth_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set capacity 0
  for {set k 0} {$k < [llength $grid_y] - 1} {incr k} {
    set low [microns [lindex $grid_y $k]]
    set high [microns [lindex $grid_y [expr {$k + 1}]]]
    if {$low >= $channel_low && $high <= $channel_high} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $mouth_column $k]}]
    }
  }
  set free [expr {int(floor($capacity * (1.0 - $global_route_adjustment)))}]
  puts $report [format "layer %s tracks %d free %d" $layer_name [expr {int($capacity)}] $free]
  incr free_total $free
  if {$layer_name in $long_run_layers} {
    incr free_long $free
  }
}
puts $report "nets $crossing free $free_total"
puts $report "long_nets $long free_long $free_long"
close $report
puts "floorplan: $crossing nets cross the mouth against $free_total free tracks, $long long ones against $free_long on $long_run_layers"
