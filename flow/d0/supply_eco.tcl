# D0 register-file clock buffers beside the core's M5 straps, at either level
#
# The first timing round puts each register file's clock buffer 2 um west of
# the file's pins. In the D0 lane that spot, for the BF1 file, lies above the
# file's column west of the first core strap (x 12.1 um), where the row rails
# are fed only from the east, and sign-off's static drop read 6.57 mV (0.94%,
# limit 0.8%) on VSS at the buffer. C0's top met the same at its lower banks.
# Each buffer that stands farther than supply_buffer_reach from a core VDD
# strap over its row moves beside the nearest one (each VDD strap has its VSS
# twin 0.07 um away), and its nets are routed again.

set block $::env(BLOCK)
if {[file exists flow/$block/corners.tcl]} {
  source flow/$block/corners.tcl
} else {
  source flow/common/corners.tcl
}
source flow/$block/clock.tcl
source flow/$block/routing.tcl
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
read_db $build_dir/$eco_source.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
if {[array exists layer_adjustment]} {
  foreach {layer adjustment} [array get layer_adjustment] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
source flow/common/route_access.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply_buffer_reach 1.0

# Core VDD straps on M5, narrower than the register files' own
set straps {}
foreach swire [[$db_block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] < round($regfile_strap_width * $dbu)} {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
if {[llength $straps] == 0} {
  error "supply_eco: no core VDD strap on M5"
}

remove_fillers
global_route -start_incremental
set moved {}
foreach inst [$db_block getInsts] {
  if {![string match regfile_clock_buffer_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach strap $straps {
    lassign $strap x0 x1 y0 y1
    if {$y0 > [$box yMin] || $y1 < [$box yMax]} {
      continue
    }
    set distance [expr {abs(($x0 + $x1) / 2 - $center)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x1]
    }
  }
  if {$best eq ""} {
    error "supply_eco: no core VDD strap covers the row of [$inst getName]"
  }
  lassign $best distance strap_east
  if {$distance <= round($supply_buffer_reach * $dbu)} {
    continue
  }
  $inst setLocation [expr {$strap_east + round(0.1 * $dbu)}] [$box yMin]
  lappend moved $inst
  puts [format "supply_eco: %s moved %.2f um to the strap at x %.3f um" [$inst getName] \
    [expr {double($distance) / $dbu}] [expr {double($strap_east) / $dbu}]]
}
puts "supply_eco: [llength $moved] buffers moved"

# Only the moved buffers are legalized.
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Fill and detailed route
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement $filler_masters
check_placement -verbose
global_connect
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count 4
if {![design_is_routed]} {
  error "supply_eco: the block has unrouted nets"
}
write_db $build_dir/$eco_output.odb

# Timing after the move
# The database is written first, because extraction drops the router's patches.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$eco_output.spef
read_spef -corner slow $build_dir/$eco_output.spef
read_spef -corner fast $build_dir/$eco_output.spef
report_worst_slack -max > $build_dir/reports/${eco_output}_after.txt
report_worst_slack -min >> $build_dir/reports/${eco_output}_after.txt
report_tns -max >> $build_dir/reports/${eco_output}_after.txt
