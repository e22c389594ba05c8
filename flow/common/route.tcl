# Detailed route of a globally routed block

source flow/common/load.tcl
source flow/$block/routing.tcl
read_db $build_dir/groute.odb

# Fill
# Fill and decap cells go in before the router, which then sees the decaps' M1 shapes.
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iteration -verbose 1
set_thread_count 4

# ASAP7 has no antenna rules, so this is only a record and nothing is repaired.
check_antennas -report_file $build_dir/reports/antennas.txt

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
