# fft_top revision D0 final database, netlist and parasitics

source flow/fft_top_d0/corners.tcl
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "route"}]
read_db $build_dir/$source_stage.odb
source $rc_settings
global_connect

# Outputs, written ahead of extraction, which drops the router's patches
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    lappend physical_cells [$master getName]
  }
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/final.v

# Extraction
# The kit gives one set of extraction rules, so the same SPEF stands for every corner.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final.SS.spef
foreach corner {TT FF} {
  file copy -force $build_dir/final.SS.spef $build_dir/final.$corner.spef
}
foreach {scene corner} {slow SS fast FF} {
  read_spef -corner $scene $build_dir/final.$corner.spef
}

# The SDC after the parasitics, as sign-off reads them: the port budgets
# count from the register that at_mean_arrival picks when the SDC is read,
# and on no wire parasitics it picked one 62 ps later at SS than sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Timing at both corners
report_slack $build_dir/reports/final_slack.txt
report_clock_skew -setup >> $build_dir/reports/final_slack.txt
report_clock_skew -hold >> $build_dir/reports/final_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
tee -file $build_dir/reports/final_area.txt -quiet report_design_area
