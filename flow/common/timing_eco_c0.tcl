# Timing ECO of a C0 level on its routed database, judged on its extracted parasitics
#
# The common round with these changes. Only new and resized cells move, and
# the incremental route keeps the layers and adjustments of the global route
# stage. The clock nets lose their double-spacing rule. The router runs again
# on pins that it reports without access point. The placed database is kept
# for a restart of the router.

# The top has a session set-up of its own, which reads the lanes' views.
set block $::env(BLOCK)
if {[file exists flow/$block/corners.tcl]} {
  source flow/$block/corners.tcl
} else {
  source flow/common/corners.tcl
}
source flow/$block/clock.tcl
source flow/$block/routing.tcl
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "route_eco"}]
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
set_dont_use [concat $dont_use_cells $block_dont_use]
set db_block [ord::get_db_block]

# Parasitics of the routed block, extracted in a session of their own
read_spef -corner slow $build_dir/$eco_source.spef
read_spef -corner fast $build_dir/$eco_source.spef
report_worst_slack -max > $build_dir/reports/${eco_output}_before.txt
report_worst_slack -min >> $build_dir/reports/${eco_output}_before.txt
report_tns -max >> $build_dir/reports/${eco_output}_before.txt

# Cells before the repair
set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Fill comes out so that new and resized cells find room, and goes back before the router runs.
remove_fillers
global_route -start_incremental

# Register-file clock pins behind a buffer of their own
# The tree hangs both clock pins of a register file (25 fF each) on a leaf of flops, which slowed
# those flops' clock slew to 189 ps at TT against the kit's 60 ps. A buffer by the pins takes the load.
proc insert_driver {db_block master net_name inst_name loads location} {
  set old_net [[lindex $loads 0] getNet]
  set new_net [odb::dbNet_create $db_block $net_name]
  $new_net setSigType [$old_net getSigType]
  set buffer [odb::dbInst_create $db_block $master $inst_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$buffer getITerms] {
    switch [[$iterm getMTerm] getName] {
      A {$iterm connect $old_net}
      Y {$iterm connect $new_net}
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if {[$old_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$old_net getWire]
  }
}

set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $regfile_masters} {
    continue
  }
  set pins [list [$inst findITerm rclk] [$inst findITerm wclk]]
  set others 0
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && ![$iterm isOutputSignal]} {
      incr others
    }
  }
  if {$others == 0} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set location [list [expr {[$box xMin] - 2000}] [$box yMin]]
  insert_driver $db_block $clock_buffer regfile_clock_$index regfile_clock_buffer_$index $pins $location
  incr index
}

# Input ports that meet logic straight away
# Stitching joins scan inputs to their first flop after the flow buffered the ports.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set box [$bterm getBBox]
  insert_driver $db_block $port_buffer ${name}buffered input_buffer_$name [$net getITerms] [list [$box xMin] [expr {[$box yMin] - 3000}]]
}
estimate_parasitics -placement
read_spef -corner slow $build_dir/$eco_source.spef
read_spef -corner fast $build_dir/$eco_source.spef

# Repair
# The first lane ECO left 373 ps of slew on the long scan-input net behind its new port buffer.
# A repair that spends its whole buffer budget stops with RSZ-0060. What it inserted stays, and the
# round goes on, so that the database is still routed and judged; the log says where it stopped.
repair_design
foreach {kind margin} [list hold $route_hold_margin setup $route_setup_margin] {
  if {[catch {repair_timing -$kind -${kind}_margin $margin -max_buffer_percent $route_buffer_percent} message]} {
    puts "timing_eco: $kind repair stopped: $message"
  }
}
# Only new and resized cells are legalized.
set held {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}

# Clock nets with the tree's double-spacing rule
# In the lane's first C0 rounds the router kept 137 markers between these
# nets and the M1 and M2 rails at their drivers, on wires that the round had
# not touched, through 38 iterations and through a full reroute. They are
# routed again here at the default rule.
foreach net [$db_block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "timing_eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/${eco_output}_congestion.rpt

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
write_db $build_dir/${eco_output}_placed.odb
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/${eco_output}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count 4
if {![design_is_routed]} {
  error "timing_eco: the block has unrouted nets"
}
write_db $build_dir/$eco_output.odb

# Timing after the ECO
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
