# Abstract views of a block, one corner a session

# With several corners loaded, every view would get the slow clock-to-output,
# which hides hold misses at the top, so each Liberty has a session of its own.
source flow/common/load.tcl
set source_stage [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place"}]
read_db $build_dir/$source_stage.odb
read_constraints $::env(VIEW_SDC) $build_dir/reports/views_sdc_$corner.txt
source $rc_settings

# Parasitics: estimated on a placed database, extracted on a routed one
if {$source_stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $build_dir/$source_stage.$corner.spef
}

file mkdir $build_dir/views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build_dir/views/${top_module}_$corner.lib

if {$corner eq "SS"} {
  set lef_file $build_dir/views/$top_module.lef
  source flow/common/abstract.tcl
}
