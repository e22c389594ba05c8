# ECO B on the routed A0 top: the CFAR noise register takes the greater training sum

source flow/fft_top/corners.tcl
source flow/fft_top/routing.tcl
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/fft_top"}]
if {[file normalize $base_dir] eq [file normalize $build_dir]} {
  error "eco_b: the ECO must not write into its base folder $base_dir"
}
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_settings
set db_block [ord::get_db_block]
set report $build_dir/reports/eco_b.txt
set report_handle [open $report w]

# Registers by name
# Synthesis names each sum register after the residue tree that reads it. Pair node k holds bits 2k
# (low) and 2k + 1 (high).
proc register_bits {pattern} {
  set bits [dict create]
  foreach inst [$::db_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> index half]} {
      set bit [expr {$half eq "high" ? 2 * $index + 1 : $half eq "low" ? 2 * $index : $index}]
      dict set bits $bit $inst
    }
  }
  return $bits
}

set node_bits {\.u_residue\.g_level\[0\]\.g_pair\.g_node\[(\d+)\]\.(low|high)\$}
set port_patterns [dict create \
  lead_inverted      "^u_cfar_window\\.u_check_lead$node_bits" \
  trail_inverted     "^u_cfar_window\\.u_check_trail$node_bits" \
  lead_res_inverted  {^lead_res\[(\d+)\]()\$} \
  trail_res_inverted {^trail_res\[(\d+)\]()\$} \
  noise_next         "^u_cfar_threshold\\.u_check_noise$node_bits" \
  noise_res_next     {^u_cfar_threshold\.noise_res\[(\d+)\]()\$}]

# Patch netlist
# The noise select synthesized alone (eco_b_synth.tcl). It takes the source registers' QN values and
# drives the D pins of the noise registers.
set handle [open $build_dir/eco_b_logic.blif]
set blif [read $handle]
close $handle
set port_widths [dict create]
set patch_cells {}
foreach line [split $blif "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    .inputs - .outputs {
      foreach bit [lrange $words 1 end] {
        if {![regexp {^(\w+)\[\d+\]$} $bit -> port]} {
          error "eco_b: patch port $bit is not a vector bit"
        }
        dict incr port_widths $port
      }
    }
    .subckt {
      lappend patch_cells [lrange $words 1 end]
    }
    .model - .end - "" {}
    default {
      if {![string match #* $line]} {
        error "eco_b: unexpected line in the patch netlist: $line"
      }
    }
  }
}

# Every port must meet a register of exactly its width.
set registers [dict create]
dict for {port pattern} $port_patterns {
  set bits [register_bits $pattern]
  set width [dict get $port_widths $port]
  set indices [lsort -integer [dict keys $bits]]
  if {[llength $indices] != $width || [lindex $indices 0] != 0 || [lindex $indices end] != $width - 1} {
    error "eco_b: $port has $width bits, its register [llength $indices] ($indices)"
  }
  dict set registers $port $bits
}
if {[dict size $port_widths] != [dict size $port_patterns]} {
  error "eco_b: the patch has ports [dict keys $port_widths], the script knows [dict keys $port_patterns]"
}

# The scan flops have QN only, which the patch takes as inverted inputs.
set sources [dict create]
foreach port {lead_inverted trail_inverted lead_res_inverted trail_res_inverted} {
  dict for {bit inst} [dict get $registers $port] {
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm Q] ne "NULL"} {
      error "eco_b: [$inst getName] ([[$inst getMaster] getName]) does not give QN alone"
    }
    dict set sources [$inst getName] "$port\[$bit\]"
  }
}
puts $report_handle "registers: [dict size $sources] source flops, [dict size [dict get $registers noise_next]] noise and\
  [dict size [dict get $registers noise_res_next]] noise residue flops"

# Timing before, on the base database's parasitics
read_spef -corner slow $base_dir/final.SS.spef
read_spef -corner fast $base_dir/final.FF.spef
set endpoints {}
foreach port {noise_next noise_res_next} {
  dict for {bit inst} [dict get $registers $port] {
    lappend endpoints [get_pins [$inst getName]/D]
  }
}
report_slack $build_dir/reports/eco_b_before.txt
foreach {scene kind} {slow max fast min} {
  report_checks -scenes $scene -path_delay $kind -to $endpoints -format end >> $build_dir/reports/eco_b_before.txt
}

# Fan-in cone of the noise registers
# The cone must end on the four source registers and nowhere else.
set cone [dict create]
set leaves [dict create]
set pending {}
foreach port {noise_next noise_res_next} {
  dict for {bit inst} [dict get $registers $port] {
    lappend pending [[$inst findITerm D] getNet]
  }
}
set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  if {[llength [$net getBTerms]]} {
    error "eco_b: the noise cone reaches the port of [$net getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      dict set leaves [$inst getName] 1
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set strangers {}
foreach name [dict keys $leaves] {
  if {![dict exists $sources $name]} {
    lappend strangers $name
  }
}
set missing {}
foreach name [dict keys $sources] {
  if {![dict exists $leaves $name]} {
    lappend missing $name
  }
}
if {[llength $strangers] || [llength $missing]} {
  error "eco_b: the noise cone starts at [llength $strangers] other registers ([lrange $strangers 0 4])\
    and misses [llength $missing] sources ([lrange $missing 0 4])"
}
puts $report_handle "A0 noise cone: [dict size $cone] cells from [dict size $leaves] source flops"

# Nets that fed the A0 adder
# Some sum bits reached the adder behind a buffer of the cone, which also serves other logic. The patch
# takes each bit from the net of its QN buffer chain that carried most adder inputs, so that the QN
# net, which also feeds the window's own running sum, keeps its load.
proc adder_net {net} {
  set loads 0
  set best $net
  set best_loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![dict exists $::cone [$inst getName]]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [adder_net [[$inst findITerm Y] getNet]] deeper deeper_loads
      if {$deeper_loads > $best_loads} {
        set best $deeper
        set best_loads $deeper_loads
      }
    } else {
      incr loads
    }
  }
  if {$loads >= $best_loads} {
    return [list $net $loads]
  }
  return [list $best $best_loads]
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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental

# New cells and nets
# Patch nets map to database nets: the nets that fed the A0 adder for the inputs, new nets elsewhere.
set patch_nets [dict create]
set buffered 0
foreach port {lead_inverted trail_inverted lead_res_inverted trail_res_inverted} {
  dict for {bit inst} [dict get $registers $port] {
    set qn_net [[$inst findITerm QN] getNet]
    set net [lindex [adder_net $qn_net] 0]
    incr buffered [expr {$net ne $qn_net}]
    dict set patch_nets "$port\[$bit\]" $net
  }
}
puts $report_handle "patch inputs: [expr {[dict size $sources] - $buffered}] on source QN nets, $buffered behind buffers of the cone"
set touched [lmap net [dict values $patch_nets] {$net getName}]
set new_nets 0
set new_cells {}
foreach cell $patch_cells {
  set master [[ord::get_db] findMaster [lindex $cell 0]]
  if {$master eq "NULL"} {
    error "eco_b: no master [lindex $cell 0]"
  }
  set inst [odb::dbInst_create $db_block $master eco_b_[llength $new_cells]]
  lappend new_cells $inst
  foreach connection [lrange $cell 1 end] {
    regexp {^([^=]+)=(.+)$} $connection -> pin patch_net
    if {![dict exists $patch_nets $patch_net]} {
      dict set patch_nets $patch_net [odb::dbNet_create $db_block eco_b_net_[incr new_nets]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_b: [lindex $cell 0] has no pin $pin"
    }
    $iterm connect [dict get $patch_nets $patch_net]
  }
}
puts $report_handle "patch: [llength $new_cells] cells, $new_nets nets"

# Noise registers onto the patch
set old_d_nets {}
foreach port {noise_next noise_res_next} {
  dict for {bit inst} [dict get $registers $port] {
    set net [dict get $patch_nets "$port\[$bit\]"]
    set drivers 0
    foreach iterm [$net getITerms] {
      incr drivers [$iterm isOutputSignal]
    }
    if {$drivers != 1} {
      error "eco_b: $port\[$bit\] is not a cell output of the patch"
    }
    set d_pin [$inst findITerm D]
    lappend old_d_nets [[$d_pin getNet] getName]
    $d_pin disconnect
    $d_pin connect $net
  }
}

# Sweep of the A0 cone
# Cells of the cone that drive nothing now go, until none is left. Cells that still serve other logic
# (buffers on the source QN nets) stay.
set removed 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  dict for {name inst} $cone {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
      }
    }
    if {$loads} {
      continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend touched [$net getName]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    dict unset cone $name
    incr removed
    set sweeping 1
  }
}
puts $report_handle "A0 cells removed: $removed, kept for other loads: [dict size $cone]"
foreach name $old_d_nets {
  if {[$db_block findNet $name] ne "NULL"} {
    error "eco_b: the old D net $name still stands"
  }
}

# Hold at the noise registers
# Some noise bits now pass a single gate, and at the fast corner the window's registers can be clocked
# over 100 ps before the noise registers. Each D pin short of the hold margin gets buffers until it
# meets it. The new and changed nets carry no parasitics yet, so these paths look faster than they
# will be once routed, and the count errs on the safe side.
set hold_master [[ord::get_db] findMaster [cell_name BUFx2 RVT]]
set hold_buffers 0
foreach port {noise_next noise_res_next} {
  dict for {bit inst} [dict get $registers $port] {
    set d_pin [$inst findITerm D]
    while {[get_property [get_pins [$inst getName]/D] slack_min] < $route_hold_margin} {
      if {[incr hold_buffers] > 40} {
        error "eco_b: more than 40 hold buffers"
      }
      set buffer [odb::dbInst_create $db_block $hold_master eco_b_hold_$hold_buffers]
      set net [odb::dbNet_create $db_block eco_b_hold_net_$hold_buffers]
      [$buffer findITerm A] connect [$d_pin getNet]
      $d_pin disconnect
      $d_pin connect $net
      [$buffer findITerm Y] connect $net
      lappend new_cells $buffer
    }
  }
}
set hold_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]
set setup_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
puts $report_handle "hold buffers: $hold_buffers, then at the noise registers without new wires:\
  hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps"

# Places of the new cells
# Each new cell goes to the mean of its nets' centres, where cells of the patch count at their last
# place. Twenty rounds settle a patch of this size.
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

set anchors {}
dict for {name port} $sources {
  lappend anchors [[$db_block findInst $name] getLocation]
}
set places [dict create]
foreach inst $new_cells {
  dict set places $inst [centre $anchors]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set centres {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $places $other_inst]} {
          lappend points [dict get $places $other_inst]
        } else {
          lappend points [$other_inst getLocation]
        }
      }
      if {[llength $points]} {
        lappend centres [centre $points]
      }
    }
    if {[llength $centres]} {
      dict set places $inst [centre $centres]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

# Room for the new cells
# The routed top is filled, so fill and decap cells come out within a micron of each new cell's place,
# in its row and the two next to it. filler_placement fills the gaps again after legalisation.
set dbu [$db_block getDbUnitsPerMicron]
set row_pitch [expr {round($row_height * $dbu)}]
set reach $dbu
set room [dict create]
foreach inst $new_cells {
  lassign [dict get $places $inst] x y
  set row [expr {$y / $row_pitch}]
  set right [expr {$x + [[$inst getMaster] getWidth] + $reach}]
  foreach next [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend room $next [list [expr {$x - $reach}] $right]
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

set displacements [lmap inst $new_cells {
  lassign [dict get $places $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}
}]
puts $report_handle "new cells legalised within [tcl::mathfunc::max {*}$displacements] um of their places"

# No start cell may move or change, and the registers stay as they were.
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
  error "eco_b: $moved start cells moved, flops $flop_count before and $flops_after after"
}

# Fill
set filler_masters {}
foreach vt {LVT RVT SLVT} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters [cell_name $base $vt]
  }
}
filler_placement -prefix ECO_B_FILLER_ $filler_masters
check_placement -verbose
global_connect

# Routing of the touched nets
# New nets have no wires yet. Nets that gained or lost pins lose their wires and are routed again.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
# The scan enable nets go as well. In the trials on the A0 top the router stopped with DRT-1231 (a pin
# without access point) on scan enable pins of flops far from the patch, and each stop costs a whole
# restart; routed again from scratch, those pins gave no stop.
set scan_enable_nets 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [$iterm isInputSignal]} {
      lappend touched [$net getName]
      incr scan_enable_nets
      break
    }
  }
}
puts $report_handle "scan enable nets routed again: $scan_enable_nets"
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$db_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report_handle "nets routed again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_b_congestion.rpt

# Detailed route
# On the routed top the router can still stop with DRT-1231 (a pin without access point) on a net that
# the ECO did not touch. Every such net loses its wires too, and the router starts again. It keeps the
# markers of the stopped attempt and reports them again at the end, so they are counted apart. The
# router runs with the thread count of the top's other ECO rounds, fixed, so that its result repeats.
set_thread_count $::env(ROUTE_THREADS)
set route_log $build_dir/reports/eco_b_route.log
set attempt 1
set carried 0
while {[catch {tee -file $route_log [list detailed_route -output_drc $build_dir/reports/eco_b_drc.rpt \
    -droute_end_iter $route_end_iteration -verbose 1]} message]} {
  set handle [open $route_log]
  set log [read $handle]
  close $handle
  set stops [regexp -all -inline {DRT-1231\] Pin (\S+)/(\w+) does not have access point} $log]
  if {$attempt == 5 || ![llength $stops]} {
    error "eco_b: detailed route stopped in attempt $attempt: $message"
  }
  set counts [regexp -all -inline {with (\d+) violations} $log]
  if {[llength $counts]} {
    set carried [lindex $counts end]
  }
  foreach {match inst_name pin} $stops {
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_b: detailed route stopped in attempt $attempt at $inst_name/$pin, which is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    puts $report_handle "detailed route attempt $attempt: no access point at $inst_name/$pin, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr attempt
}
set_thread_count 4
if {![design_is_routed]} {
  error "eco_b: the top has unrouted nets"
}
set violations 0
if {[file exists $build_dir/reports/eco_b_drc.rpt]} {
  set handle [open $build_dir/reports/eco_b_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts $report_handle "routing markers: $violations, of which $carried carried over from stopped attempts"
close $report_handle
write_db $build_dir/eco.odb
