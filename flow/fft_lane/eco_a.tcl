# ECO A on the routed A0 lane: the butterfly roundings round half to even

source flow/common/corners.tcl
source flow/$block/clock.tcl
source flow/$block/routing.tcl
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/fft_lane"}]
if {[file normalize $base_dir] eq [file normalize $build_dir]} {
  error "eco_a: the ECO must not write into its base folder $base_dir"
}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set db_block [ord::get_db_block]
set report_handle [open $build_dir/reports/eco_a.txt w]

# Net tracing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net behind any chain of buffers
proc source_net {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

# Nets that feed the given nets from outside the rounding, through its own cells and any buffers
proc cone_sources {nets path} {
  set sources [dict create]
  set visited [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      dict set sources $net 1
      continue
    }
    set inst [$driver getInst]
    if {[string first $path/ [$inst getName]] != 0 && ![is_buffer $inst]} {
      dict set sources $net 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [dict keys $sources]
}

# The 32 butterfly roundings
# Synthesis keeps every round_half, so its cells carry the instance path, with its brackets escaped
# in the database. The six rotation roundings are named u_round and keep half up.
set roundings [dict create]
foreach inst [$db_block getInsts] {
  if {[regexp {^(u_bf\d+\.g_round\\\[\d+\\\]\.u_round_(sum|difference))/} [$inst getName] -> path]} {
    dict lappend roundings $path $inst
  }
  if {[string match */eco_even_tie [$inst getName]]} {
    error "eco_a: the base database already holds the patch ([$inst getName])"
  }
}
if {[dict size $roundings] != 32} {
  error "eco_a: [dict size $roundings] butterfly roundings found, 32 expected"
}

# Nets of each rounding
# A0 rounds the value v half up, so result bit 0 is v[0] ^ v[1], driven by one XOR, and the residue
# prediction depends on v[0] but not on v[1]. That tells the two XOR inputs apart.
set patches [dict create]
foreach path [lsort -dictionary [dict keys $roundings]] {
  set cells [dict get $roundings $path]
  regexp {u_round_(sum|difference)$} $path -> kind
  set results [dict create]
  set residues [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} [[$iterm getNet] getName]]
      if {[regexp "\\.rounded_${kind}_residue\\\[(\\d+)\\\]\$" $name -> index]} {
        dict set residues $index [$iterm getNet]
      } elseif {[regexp "\\.rounded_${kind}\\\[(\\d+)\\\]\$" $name -> index]} {
        dict set results $index [$iterm getNet]
      }
    }
  }
  if {[dict size $residues] != 2 || [dict size $results] == 0} {
    error "eco_a: $path drives [dict size $residues] residue and [dict size $results] result nets"
  }
  lassign [lsort -integer [dict keys $residues]] low high
  set residue_low [dict get $residues $low]
  set residue_high [dict get $residues $high]
  set result [dict get $results [lindex [lsort -integer [dict keys $results]] 0]]

  set xor [[driver_of $result] getInst]
  if {![string match XOR2* [[$xor getMaster] getName]]} {
    error "eco_a: $path result bit 0 comes from [[$xor getMaster] getName], not an XOR"
  }
  set residue_sources [cone_sources [list $residue_low $residue_high] $path]
  set lowest {}
  foreach pin {A B} {
    set net [[$xor findITerm $pin] getNet]
    if {[source_net $net] in $residue_sources} {
      lappend lowest $net
    }
  }
  if {[llength $lowest] != 1} {
    error "eco_a: $path has [llength $lowest] XOR inputs in its residue cone, 1 expected"
  }
  dict set patches $path [dict create value_0 [lindex $lowest 0] result $result \
    residue_low $residue_low residue_high $residue_high xor $xor residue_driver [[driver_of $residue_low] getInst]]
}
puts $report_handle "roundings: [dict size $patches]"

# Timing before, on the base database's parasitics
read_spef -corner slow $base_dir/final.SS.spef
read_spef -corner fast $base_dir/final.FF.spef
set changed_nets {}
dict for {path patch} $patches {
  foreach key {result residue_low residue_high} {
    lappend changed_nets [get_nets [[dict get $patch $key] getName]]
  }
}
report_corners $build_dir/reports/eco_a_before.txt
foreach {scene kind} {slow max fast min} {
  report_checks -scenes $scene -path_delay $kind -through $changed_nets -format end -group_path_count 5 \
    >> $build_dir/reports/eco_a_before.txt
}

# Places and masters before the patch
set before [dict create]
set flop_count 0
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flop_count
  }
}

# Routing of the session
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} [array get layer_adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc add_cell {base name connections location} {
  set master [[ord::get_db] findMaster [cell_name $base RVT]]
  set inst [odb::dbInst_create $::db_block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc move_loads {net name} {
  if {[llength [$net getBTerms]]} {
    error "eco_a: [$net getName] reaches a port"
  }
  set new_net [odb::dbNet_create $::db_block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  return $new_net
}

# Patch
# Only a tie (v[0] = 1) whose kept part is even (v[1] = 0) rounds differently. A0 rounds it up by
# setting result bit 0, which carries no further, and B0 keeps it. So where A0's result bit 0 and
# v[0] are both set, B0 clears that bit and takes one from the residue prediction. We correct the A0
# outputs rather than the increment, because synthesis merged the increment into the residue logic.
# On such a tie each residue bit takes the decremented residue (0, 1, 2 become 2, 0, 1) and keeps
# the A0 one otherwise. RVT serves, as these paths had about 280 ps of setup slack in A0.
set new_cells {}
set touched {}
dict for {path patch} $patches {
  dict with patch {}
  set result_place [$xor getLocation]
  set residue_place [$residue_driver getLocation]

  set even_result [move_loads $result $path/even_result_0]
  set even_residue_low [move_loads $residue_low $path/even_residue_0]
  set even_residue_high [move_loads $residue_high $path/even_residue_1]
  set tie_n [odb::dbNet_create $db_block $path/even_tie_n]
  set residue_zero [odb::dbNet_create $db_block $path/residue_zero]

  lappend new_cells [add_cell NAND2x1 $path/eco_even_tie [dict create A $value_0 B $result Y $tie_n] $result_place]
  lappend new_cells [add_cell AND2x2 $path/eco_result_0 [dict create A $result B $tie_n Y $even_result] $result_place]
  lappend new_cells [add_cell NOR2x1 $path/eco_residue_zero \
    [dict create A $residue_high B $residue_low Y $residue_zero] $residue_place]
  lappend new_cells [add_cell AO32x1 $path/eco_residue_0 \
    [dict create A1 $value_0 A2 $result A3 $residue_high B1 $tie_n B2 $residue_low Y $even_residue_low] $residue_place]
  lappend new_cells [add_cell AO32x1 $path/eco_residue_1 \
    [dict create A1 $value_0 A2 $result A3 $residue_zero B1 $tie_n B2 $residue_high Y $even_residue_high] $residue_place]
  lappend touched $value_0 $result $residue_low $residue_high
  puts $report_handle [string map {\\ {}} "$path: v\[0\] [$value_0 getName], result bit 0 [$result getName]"]
}
puts $report_handle "cells added: [llength $new_cells]"

# Room for the new cells
# The routed lane is filled, so fill and decap cells come out within a micron of each new cell,
# in its row and the two next to it. filler_placement fills the gaps again after legalisation.
set dbu [$db_block getDbUnitsPerMicron]
set row_pitch [expr {round($row_height * $dbu)}]
set room [dict create]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_pitch}]
  set span [list [expr {$x - $dbu}] [expr {$x + [[$inst getMaster] getWidth] + $dbu}]]
  foreach next [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend room $next $span
  }
}
set fill_removed 0
foreach inst [$db_block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_pitch}]
  if {![dict exists $room $row]} {
    continue
  }
  foreach span [dict get $room $row] {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts $report_handle "fill removed around the patch: $fill_removed cells"

# Legalisation of the new cells alone
foreach inst [$db_block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# No start cell may move or change, and no flop is added.
set moved 0
set flops_after 0
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flops_after
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
  }
}
if {$moved || $flops_after != $flop_count} {
  error "eco_a: $moved start cells moved, flops $flop_count before and $flops_after after"
}

# Fill
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement -prefix ECO_A_FILLER_ $filler_masters
check_placement -verbose
global_connect

# Routing of the touched nets
# New nets have no wires yet. Nets that gained or lost pins lose their wires and are routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report_handle "nets routed again: [llength $touched], new nets: [expr {5 * [dict size $patches]}]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_a_congestion.rpt

# The detailed router goes over the whole lane again, however small the patch: on four threads it
# took 34 minutes and 17 GB.
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 4}]
detailed_route -output_drc $build_dir/reports/eco_a_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set_thread_count 4
if {![design_is_routed]} {
  error "eco_a: the lane has unrouted nets"
}
set violations 0
if {[file exists $build_dir/reports/eco_a_drc.rpt]} {
  set handle [open $build_dir/reports/eco_a_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts $report_handle "routing markers: $violations"
close $report_handle
write_db $build_dir/eco.odb
