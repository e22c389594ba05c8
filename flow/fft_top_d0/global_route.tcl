# fft_top revision D0 global routing, with the route guides kept for the lane-crossing check

source flow/fft_top_d0/corners.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
# The lane's per-layer adjustments (M2 0.60 to M7 0.20) left the top in global-route overflow at its pin-dense
# spots after 48 extra iterations, so the top keeps one adjustment for all layers.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route
set congestion_report $build_dir/reports/congestion.rpt
# With the port-register clock branches the router still had overflow after 100 extra iterations and
# 30 minutes. It now stops after 30 and leaves the last overflow to detailed routing, and the congestion
# report shows where it was.
tee -file $build_dir/reports/global_route.txt [list global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $congestion_report -verbose]
source flow/fft_top_c0/clock_first_route.tcl
if {[clock_route_detours $build_dir/reports/clock_detours_first.txt 0]} {
  clock_first_reroute $build_dir/reports/global_route.txt $congestion_report
  clock_route_detours $build_dir/reports/clock_detours_second.txt 1
}
estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_before_repair.txt

# Repair
# With the lanes stacked up the west edge, the route ended in overflow over
# the lanes and repair_design made no progress there. Around one channel the
# route has no overflow, so the top repairs on its parasitics as the lane does.
source flow/fft_top_d0/routing.tcl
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

estimate_parasitics -global_routing

# Second round on the incremental route
# The first repair met setup, but the incremental route of the 811 nets it
# touched took the lane 3 injection enable round the channel again (-79 ps),
# so the nets that the route left late are repaired and routed once more.
repair_timing -setup -setup_margin $route_setup_margin -max_buffer_percent $route_buffer_percent
global_route -start_incremental
detailed_placement
check_placement -verbose
tee -file $build_dir/reports/global_route_incremental_second.txt [list global_route -end_incremental \
  -congestion_report_file $build_dir/reports/congestion_incremental_second.rpt -verbose]
global_connect

estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.txt
tee -file $build_dir/reports/global_route_area.txt -quiet report_design_area

# ASAP7 has no antenna rules, so check_antennas is only run as a record.
check_antennas -report_file $build_dir/reports/antennas.txt

# The repairs' incremental routes may take a clock net round too.
clock_route_detours $build_dir/reports/clock_detours.txt 1

write_db $build_dir/groute.odb
write_guides $build_dir/groute.guide
