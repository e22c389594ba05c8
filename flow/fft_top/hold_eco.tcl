# fft_top hold round at FF, on the routed database
#
# Sign-off times mode func at FF in a session of its own, and its SDC counts
# the port budgets from the register that it finds nearest the mean clock
# arrival. A session of ours on the same database and parasitics took a
# register 31 ps later (318.7 against 287.4 ps) and read +25.5 ps of hold on
# the cube inputs where sign-off read -5.8 ps. Until the two sessions agree,
# the input port registers take extra hold uncertainty here, so that their
# hold holds for either reference.

source flow/common/platform.tcl
set block fft_top
source flow/fft_top/setup.tcl
source flow/fft_top/clock.tcl
source flow/fft_top/routing.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$block"}]
set corner FF
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
set_thread_count 4

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [cell_lef $vt]
}
foreach master $regfile_masters {
  read_lef [macro_lef $master]
}
foreach vt {LVT RVT SLVT} {
  foreach file [cell_liberty $corner $vt] {
    read_liberty $file
  }
}
foreach master $regfile_masters {
  read_liberty [macro_liberty $master]
}
read_liberty $lane_views/${lane_master}_$corner.lib
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) fast
set ::env(SIGNOFF_MODE) func

read_db $build_dir/$eco_source.odb
set ::clock_tree_built 1
read_sdc constraints/fft_top/func.sdc
source $rc_settings
set_dont_use [concat $dont_use_cells $block_dont_use]
read_spef $build_dir/$eco_source.spef
set db_block [ord::get_db_block]

# Input port registers, behind the port buffer and any buffers or inverters
set input_hold_uncertainty 45
set port_clock_pins {}
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend port_clock_pins [get_pins [$inst getName]/CLK]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
set_clock_uncertainty -hold $input_hold_uncertainty $port_clock_pins
puts "hold_eco: [llength $port_clock_pins] input port registers at $input_hold_uncertainty ps of hold uncertainty"
report_worst_slack -min > $build_dir/reports/${eco_output}_before.txt

set before [dict create]
foreach inst [$db_block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent $route_buffer_percent
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold_eco: [llength $touched] nets to route again"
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
  error "hold_eco: the top has unrouted nets"
}
write_db $build_dir/$eco_output.odb

# The database is written first, because extraction drops the router's patches.
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/$eco_output.spef
read_spef $build_dir/$eco_output.spef
report_worst_slack -max > $build_dir/reports/${eco_output}_after.txt
report_worst_slack -min >> $build_dir/reports/${eco_output}_after.txt
