# fft_top global routing and timing repair on the routed estimate

source flow/fft_top/corners.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]

# Layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
# The first detailed route had 4,300 of its 8,461 markers on M2, mostly end-of-line keep-outs, with M2 at
# 18% of its tracks and M4 to M7 under 3%. The lane met the same and converged with these adjustments.
foreach {layer adjustment} {M2 0.60 M3 0.45 M4 0.30 M5 0.20 M6 0.20 M7 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
set congestion_report $build_dir/reports/congestion.rpt
tee -file $build_dir/reports/global_route.txt [list global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose]
estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_before_repair.txt

# Repair on global-route parasitics, rerouting what it moves
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $repair_buffer_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_slack $build_dir/reports/global_route_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.txt
tee -file $build_dir/reports/global_route_area.txt -quiet report_design_area

# ASAP7 has no antenna rules, so check_antennas is only run as a record.
check_antennas -report_file $build_dir/reports/antennas.txt

write_db $build_dir/groute.odb
