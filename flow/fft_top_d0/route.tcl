# fft_top revision D0 detailed routing and fill, as in A0

source flow/fft_top_d0/corners.tcl
read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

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
  error "route: the top has unrouted nets"
}

write_db $build_dir/route.odb
