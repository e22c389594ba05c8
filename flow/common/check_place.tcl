# Gate on a placed block

source flow/common/load.tcl
read_db $build_dir/place.odb
read_constraints $::env(FLOW_SDC) $build_dir/reports/check_sdc.txt
set db_block [ord::get_db_block]
set failures {}

# Every endpoint constrained
tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

# Macros fixed, inside the core, on the grid, apart
set core [$db_block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] failures"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "check_place: constraints, macros and supplies clean"
