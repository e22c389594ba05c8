# Lane timing view and abstract from a placed stage's database, one corner a session

# Placement parasitics and an unbuffered clock: good enough to synthesize the top against and to hold
# its constraints to their limits, never to time it.
source flow/common/load.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $build_dir/$::env(VIEW_SOURCE).odb
read_constraints $::env(VIEW_SDC) $view_dir/views_sdc_$corner.txt
source $rc_settings
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib

if {$corner eq "SS"} {
  set lef_file $view_dir/$top_module.lef
  source flow/common/abstract.tcl
}
