# Placement of a block with its scan flops and clock gates

source flow/common/load.tcl
read_db $build_dir/floorplan.odb
read_constraints $::env(FLOW_SDC) $build_dir/reports/place_sdc.txt
source $rc_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [concat $dont_use_cells $block_dont_use]

# Port buffers and one tie cell per load
set primary_vt [lindex $synth_vts 0]
buffer_ports -buffer_cell [cell_name BUFx4 $primary_vt]
foreach {base port} {TIELOx1 L TIEHIx1 H} {
  set tie_cell [lindex [get_lib_cells */[cell_name $base $primary_vt]] 0]
  set library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 2 $library/[get_name $tie_cell]/$port
}

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/global_place_slack.txt

# Electrical and setup repair
repair_design
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_before_repair.txt
report_tns -max >> $build_dir/reports/place_before_repair.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $build_dir/reports/place_before_repair.txt
repair_timing -setup

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports at the slow corner with ideal clocks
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
write_verilog $build_dir/place.v
