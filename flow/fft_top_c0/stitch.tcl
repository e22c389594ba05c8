# fft_top revision C0 scan chains, one clock per chain, stitched by location

source flow/common/load.tcl
source flow/fft_top_c0/clock.tcl
read_liberty $lane_views/${lane_master}_$corner.lib
read_db $build_dir/place.odb
set db_block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers and the clock gate
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop whose D the given net reaches, directly or through one buffer or inverter
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV)} $master] && ![$iterm isOutputSignal]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Scan flops of each clock, snaking by row
set by_clock [dict create]
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $source]} {
    error "stitch: [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $source [list $y $x $inst]
}

# A synchronizer's first stage may only feed its second stage, so the
# second stage follows it in the chain and a cut never falls between them.
set partner [dict create]
set second_stages [dict create]
foreach inst [$db_block getInsts] {
  if {![string match *.meta* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set second [next_stage [[$inst findITerm QN] getNet]]
  if {$second eq ""} {
    error "stitch: synchronizer stage [$inst getName] feeds no second stage"
  }
  dict set partner $inst $second
  dict set second_stages $second 1
}
puts "stitch: [dict size $partner] synchronizer first stages kept ahead of their second stage"

set summary [open $build_dir/reports/scan_summary.txt w]
set listing [open $build_dir/reports/scan_chains.txt w]
puts $summary "chain flops inversion"

# Lane chains pass through the lane's own scan ports
set lane_summary $lane_build/reports/scan_summary.txt
if {![file exists $lane_summary]} {
  error "stitch: $lane_summary is missing"
}
set handle [open $lane_summary]
set lane_chains [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
for {set k 0} {$k < 4} {incr k} {
  foreach line $lane_chains {
    lassign $line chain flops inversion
    puts $summary "[expr {4 * $k + $chain}] $flops $inversion"
  }
}

set primary_vt [lindex $synth_vts 0]
set port_buffer [[ord::get_db] findMaster [cell_name BUFx4 $primary_vt]]
set flop_count 0
dict for {clock chain_ids} $scan_chains {
  set rows [dict create]
  foreach flop [lsort -integer -index 1 [dict get $by_clock $clock]] {
    dict lappend rows [lindex $flop 0] [lindex $flop 2]
  }
  set units {}
  set row_index 0
  foreach y [lsort -integer [dict keys $rows]] {
    set row [dict get $rows $y]
    if {$row_index % 2} {
      set row [lreverse $row]
    }
    foreach inst $row {
      if {[dict exists $second_stages $inst]} {
        continue
      }
      if {[dict exists $partner $inst]} {
        lappend units [list $inst [dict get $partner $inst]]
      } else {
        lappend units [list $inst]
      }
    }
    incr row_index
  }
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }

  # Cut into chains of about equal length
  set chains {}
  set current {}
  set chain_count [llength $chain_ids]
  set done 0
  foreach unit $units {
    lappend current {*}$unit
    if {[llength $chains] < $chain_count - 1 && $done + [llength $current] >= ([llength $chains] + 1) * $total / $chain_count} {
      incr done [llength $current]
      lappend chains $current
      set current {}
    }
  }
  lappend chains $current

  foreach c $chain_ids chain $chains {
    set scan_in [$db_block findBTerm "scan_in\[$c\]"]
    set scan_out [$db_block findBTerm "scan_out\[$c\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "stitch: no scan port for chain $c"
    }

    # The unused scan inputs have no port buffer yet.
    set previous [$scan_in getNet]
    if {[llength [$previous getITerms]] == 0} {
      set buffer [odb::dbInst_create $db_block $port_buffer "scan_input_buffer_$c"]
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $db_block "scan_input_$c"]
      [$buffer findITerm Y] connect $previous
      set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
      $buffer setPlacementStatus PLACED
    }

    # SDFH drives QN only, so a chain of odd length delivers the complement.
    set index 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $db_block "scan_chain${c}_$index"]
        [$inst findITerm QN] connect $previous
      }
      puts $listing "$c $index [$inst getName]"
      incr index
    }
    if {[dict exists $partner [lindex $chain end]]} {
      error "stitch: chain $c ends on the synchronizer stage [[lindex $chain end] getName]"
    }

    # The output port buffer takes the last QN in place of its tie.
    set driver [net_driver [$scan_out getNet]]
    if {$driver eq ""} {
      error "stitch: scan_out\[$c\] has no port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    puts $summary "$c [llength $chain] [expr {[llength $chain] % 2 ? "odd" : "even"}]"
    puts "stitch: chain $c on $clock, [llength $chain] flops"
    incr flop_count [llength $chain]
  }
}
close $listing
close $summary

# Every scan flop is on a chain, and none shifts from itself
set flop_total 0
foreach inst [$db_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_total
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "stitch: [$inst getName] still shifts from itself"
  }
}
if {$flop_total != $flop_count} {
  error "stitch: $flop_count of $flop_total flops are on a chain"
}

detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/scan.odb
