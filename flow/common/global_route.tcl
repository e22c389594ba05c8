# Global route with timing repair on its parasitics

source flow/common/corners.tcl
source flow/$block/clock.tcl
source flow/$block/routing.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $build_dir/reports/groute_sdc.txt
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]

# Register-file pins on the M4 tracks
# The register files stand where their pins fall half an M4 pitch off the platform's tracks, and
# detailed routing then found no path to ten of those pins (DRT-0255). We move the M4 tracks onto
# the pins, which costs nothing elsewhere because no standard cell has an M4 pin.
set db_block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$db_block findTrackGrid $m4]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set pin_offsets {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pin_offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $y_step}]
    }
  }
}
set pin_offsets [lsort -unique -integer $pin_offsets]
if {[llength $pin_offsets] != 1} {
  error "global_route: register-file pins lie on several M4 offsets ($pin_offsets)"
}
set die_top [[$db_block getDieArea] yMax]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $db_block $m4]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $pin_offsets [expr {($die_top - $pin_offsets) / $y_step + 1}] $y_step
puts "global_route: M4 tracks moved from offset $y_origin to $pin_offsets"

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} [array get layer_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
tee -file $build_dir/reports/global_route.txt [list global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose]
estimate_parasitics -global_routing
report_corners $build_dir/reports/groute_before_repair.txt

# Repair
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_buffer_percent $route_buffer_percent
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_buffer_percent

# Moved and added cells legalized, and their nets routed again
global_route -start_incremental
detailed_placement
check_placement -verbose
tee -file $build_dir/reports/global_route_incremental.txt [list global_route -end_incremental \
  -congestion_report_file $build_dir/reports/congestion_incremental.rpt -verbose]
global_connect

# Reports
estimate_parasitics -global_routing
report_corners $build_dir/reports/groute_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/groute_electrical.txt
tee -file $build_dir/reports/groute_area.txt -quiet report_design_area

write_db $build_dir/groute.odb
