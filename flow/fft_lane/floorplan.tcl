# fft_lane floorplan

source flow/common/load.tcl
read_verilog $build_dir/synth.v
link_design $top_module
read_constraints $::env(FLOW_SDC) $build_dir/reports/floorplan_sdc.txt
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_settings

# Register files
proc find_macro {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

set x $core_margin
set previous ""
foreach master_name $regfile_order {
  set inst [find_macro $master_name]
  set orient $regfile_orient($master_name)
  if {$previous eq "MY" && $orient eq "R0"} {
    set x [expr {$x + $regfile_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  set previous $orient
}

# Pins on the north edge, on tracks of the pin layer
set pin_layer_db [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$db_block findTrackGrid $pin_layer_db]
set track_origin [expr {double([lindex [$track_grid getGridPatternX 0] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridPatternX 0] 2]) / $dbu}]
set pin_width [expr {double([$pin_layer_db getWidth]) / $dbu}]
set pin_depth 0.384

proc ports_in_order {patterns} {
  global placed_ports
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![info exists placed_ports($name)]} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      set placed_ports($name) 1
      lappend found $name
    }
  }
  return $found
}

proc place_row {names start} {
  global pin_layer pin_pitch pin_width pin_depth track_origin track_pitch die_height
  set x $start
  foreach name $names {
    set on_track [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $on_track [expr {$die_height - $pin_depth / 2}]] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

set west [ports_in_order $west_pins]
set middle [ports_in_order $middle_pins]
set east [ports_in_order $east_pins]
place_row $west [expr {$core_margin + $pin_edge_offset}]
place_row $middle [expr {($die_width - ([llength $middle] - 1) * $pin_pitch) / 2}]
place_row $east [expr {$die_width - $core_margin - $pin_edge_offset - ([llength $east] - 1) * $pin_pitch}]
set unplaced [ports_in_order *]
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}

# Taps and end caps
set tap_cell [cell_name TAPCELL [lindex $synth_vts 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/common/pdn.tcl
source flow/common/scan.tcl

write_db $build_dir/floorplan.odb
