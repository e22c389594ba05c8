# Placement parasitics and netlist of a placed level at one corner, for flat timing before routing

source flow/common/load.tcl
if {[info exists lane_views]} {
  read_liberty $lane_views/${lane_master}_$corner.lib
}
set stage $::env(PARASITICS_STAGE)
read_db $build_dir/$stage.odb
source $rc_settings

# Clock wires as the tree stage timed them (tree), or at the platform's estimate (platform), which the
# lane's clock-tree views were written with
if {$::env(PARASITICS_CLOCK_RC) eq "tree"} {
  source flow/$block/clock.tcl
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement -spef_file $build_dir/$stage.$corner.spef
# Without taps and end caps, which have no timing view
if {$corner eq "SS"} {
  set physical_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend physical_cells $master
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_cells] $build_dir/$stage.v
}
