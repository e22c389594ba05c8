# Global and detailed routing of a block

source flow/common/load.tcl
source flow/$block/clock.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $build_dir/reports/route_sdc.txt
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
  error "route: register-file pins lie on several M4 offsets ($pin_offsets)"
}
set die_top [[$db_block getDieArea] yMax]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $db_block $m4]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $pin_offsets [expr {($die_top - $pin_offsets) / $y_step + 1}] $y_step
puts "route: M4 tracks moved from offset $y_origin to $pin_offsets"

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route
set congestion_report $build_dir/reports/congestion.rpt
tee -file $build_dir/reports/global_route.txt [list global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose]
estimate_parasitics -global_routing
set report $build_dir/reports/global_route_slack.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

# ASAP7 has no antenna rules, so check_antennas is only run as a record and nothing is repaired.
check_antennas -report_file $build_dir/reports/antennas.txt

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
set_thread_count 4

# Fill
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# Summary
set summary $build_dir/reports/route_summary.txt
tee -quiet -file $summary {report_wire_length -summary -detailed_route}
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set handle [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $summary a]
puts $handle "drc violations $violations"
close $handle
if {![design_is_routed]} {
  error "route: the block has unrouted nets"
}

write_db $build_dir/route.odb
