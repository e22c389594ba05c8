# Parasitics of a routed database, for the stage that repairs it

source flow/common/corners.tcl
set source_stage $::env(EXTRACT_SOURCE)
read_db $build_dir/$source_stage.odb

# Extraction drops the router's patches, so this session writes no database.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$source_stage.spef
