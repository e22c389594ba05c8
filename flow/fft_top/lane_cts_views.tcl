# Lane timing view from the lane's clock-tree database, one corner a session

# A view of the placed lane times its clock as one unbuffered net (up to
# 2.8 ns at SS), which no top clock tree can balance. Until the routed lane
# has its views, the top can be built against these instead (LANE_VIEWS).
source flow/common/load.tcl
set view_dir $::env(LANE_CTS_VIEWS)
file mkdir $view_dir
read_db $build_dir/cts.odb
read_constraints $::env(VIEW_SDC) $view_dir/views_sdc_$corner.txt
source $rc_settings
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib

if {$corner eq "SS"} {
  set lef_file $view_dir/$top_module.lef
  source flow/common/abstract.tcl
}
