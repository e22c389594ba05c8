# Scan chains stitched by location on the placed block

source flow/common/load.tcl
read_db $build_dir/place.odb
set db_block [ord::get_db_block]

# Scan flops in row order, snaking
set flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $y $x $inst]
  }
}
set rows [dict create]
foreach flop [lsort -integer -index 1 $flops] {
  dict lappend rows [lindex $flop 0] [lindex $flop 2]
}
set ordered {}
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
  set row [dict get $rows $y]
  if {$row_index % 2} {
    set row [lreverse $row]
  }
  lappend ordered {*}$row
  incr row_index
}

# Chains of equal length
set chain_count 0
while {[$db_block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "stitch: no scan_in ports"
}
set flop_count [llength $ordered]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * $flop_count / $chain_count}]
  set last [expr {($c + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $ordered $first $last]
}

# SDFH drives QN only, so every flop inverts what it shifts. A chain of odd
# length therefore delivers the complement of what entered it.
set summary [open $build_dir/reports/scan_summary.txt w]
set listing [open $build_dir/reports/scan_chains.txt w]
puts $summary "chain flops inversion"
set c 0
foreach chain $chains {
  set scan_in [[$db_block findBTerm "scan_in\[$c\]"] getNet]
  set previous $scan_in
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

  # The output port keeps its port buffer, which gets the last QN in place of the tie.
  set scan_out [[$db_block findBTerm "scan_out\[$c\]"] getNet]
  set port_driver ""
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq ""} {
    error "stitch: scan_out\[$c\] has no port buffer"
  }
  set buffer_input [$port_driver findITerm A]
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
  incr c
}
close $listing
close $summary
puts "stitch: $flop_count flops in $chain_count chains"

# No SI may still loop back to its own flop
foreach inst [lmap flop $flops {lindex $flop 2}] {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "stitch: [$inst getName] still shifts from itself"
  }
}

check_placement -verbose
write_db $build_dir/scan.odb
