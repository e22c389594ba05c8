# fft_top floorplan on an L-shaped die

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

# Lane stack on the west edge, bottom to top
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]

# The lanes' x origin is a multiple of 0.576 um, the common pitch of M3, M5
# and M7, so that their north-edge pins land on the top's vertical tracks.
set lane_x [snap_up $core_margin 0.576]
set lane_y(0) $core_margin
set lane_y(1) [snap_down [expr {$lane_y(0) + $lane_height + $channel_limit}] $row_height]
set lane_y(2) [snap_up [expr {$lane_y(1) + $lane_height + $lane_gap}] $row_height]
set lane_y(3) [snap_down [expr {$lane_y(2) + $lane_height + $channel_limit}] $row_height]
set die_height [snap_up [expr {$lane_y(3) + $lane_height + $core_margin}] $row_height]

# The foot reaches up to the top of channel 0-1, and its width sets the
# notch to its share of the bounding box.
set foot_top $lane_y(1)
set notch_x [snap_up [expr {$lane_x + $lane_width + $core_margin}] $site_width]
set die_width [snap_up [expr {$notch_x * ($die_height - $foot_top) / ((1.0 - $notch_share) * $die_height - $foot_top)}] $site_width]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $foot_top)}]
puts [format "floorplan: die %.3f x %.3f um, foot %.3f x %.3f um, notch %.1f%% of the box" \
  $die_width $die_height [expr {$die_width - $notch_x}] $foot_top [expr {100.0 * $notch_area / ($die_width * $die_height)}]]

set die_outline [list 0 0 $die_width 0 $die_width $foot_top $notch_x $foot_top $notch_x $die_height 0 $die_height]
set core_outline {}
foreach {x y} $die_outline {
  lappend core_outline [expr {$x > 0 ? $x - $core_margin : $core_margin}] [expr {$y > 0 ? $y - $core_margin : $core_margin}]
}
initialize_floorplan -site $site_name -die_area $die_outline -core_area $core_outline
source $track_settings

# Lanes, mirrored in pairs so that each pair faces its shared channel
array set lane_orient {0 R0 1 MX 2 R0 3 MX}
for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name u_lane$k -location [list $lane_x $lane_y($k)] -orientation $lane_orient($k)
  [$db_block findInst u_lane$k] setPlacementStatus FIRM
}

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

# Banks at the east edge, one bank to a column, pins facing west. The
# register files' M4 pins sit 0.06 um above a multiple of 0.144 um, so a y
# origin on a multiple of 2.16 um puts them on the top's M4 tracks.
set macro_grid_y 2.16
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set column_x(1) [expr {$core_margin + [snap_down [expr {$die_width - 2 * $core_margin - $bank_width}] $site_width]}]
set column_x(0) [expr {$core_margin + [snap_down [expr {$column_x(1) - $bank_gap - $bank_width - $core_margin}] $site_width]}]
set level_y(low) $macro_grid_y
set level_y(high) [snap_up [expr {$macro_grid_y + $bank_height}] $macro_grid_y]
foreach inst $banks {
  if {![regexp {bank([01])_(low|high)} [$inst getName] -> bank level]} {
    error "floorplan: [$inst getName] is no bank half"
  }
  place_macro -macro_name [$inst getName] -location [list $column_x($bank) $level_y($level)] -orientation R0
  $inst setPlacementStatus FIRM
}

# Detection FIFO on the south edge, its pins facing the det_* port registers
set fifo_x [expr {$core_margin + [snap_down [expr {$notch_x + $fifo_offset - $core_margin}] $site_width]}]
set fifo_width [microns [[$fifo getMaster] getWidth]]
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

set core_box [$db_block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks [list $fifo]] {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core_box xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core_box yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core_box xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core_box yMax])}]
  odb::dbBlockage_create $db_block $x0 $y0 $x1 $y1
  cut_rows_under $x0 $y0 $x1 $y1
}

# Taps, with rows kept clear of the blocks' pins
set tap_cell [cell_name TAPCELL [lindex $synth_vts 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $lane_halo

# Pins, each group in name order along its edge on the tracks of its layer.
# place_pins crashes on a polygon die once a pin region is given, so every
# pin is placed here.
proc place_pin_row {patterns layer edge start spacing} {
  global db_block dbu pin_depth placed_ports foot_top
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
        set location [list $position [expr {$foot_top - $pin_depth / 2}]]
        set size [list $width $pin_depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set placed_ports($name) 1
    set last $position
    set position [expr {$position + $spacing * $pitch}]
  }
  return $last
}

# Cube streams in their lane's channel, each next to its lane's pins
set channel_base(0) [expr {$lane_y(0) + $lane_height}]
set channel_base(2) [expr {$lane_y(2) + $lane_height}]
foreach k {0 2} {
  set last [place_pin_row cube${k}_* $cube_pin_layer west [expr {$channel_base($k) + 0.2}] 3]
  set last [place_pin_row cube[expr {$k + 1}]_* $cube_pin_layer west [expr {$last + 0.3}] 3]
  if {$last > $lane_y([expr {$k + 1}]) - 0.1} {
    error "floorplan: the cube pins of lanes $k and [expr {$k + 1}] overflow their channel"
  }
}

# South edge of the foot: clock and reset at its west end, detections by the
# FIFO, ring and scan between the FIFO and the banks
place_pin_row {clk rst_n} $south_pin_layer south [expr {$notch_x + 0.5}] 8
place_pin_row {det_*} $south_pin_layer south [expr {$notch_x + 3.0}] 6
place_pin_row {ring_* scan_*} $south_pin_layer south [expr {$fifo_x + $fifo_width + $macro_halo + 1.0}] 5

# Fault code on the notch's south edge, above the fault collector
place_pin_row {fault_code*} $south_pin_layer notch [expr {$notch_x + 1.0}] 12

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
