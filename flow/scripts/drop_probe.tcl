# Static drop probe on a floorplanned or placed database
#
# An estimate that guided the power grids of both levels, not a check: the
# sign-off command's ir group judges each level. Instances draw their Liberty
# power at the flow SDC's clocks and default activity, and each macro named
# in MACRO_MW draws that much more, as sign-off adds its macro_mw. Every
# shape on the grid's top layer is a source.
#
#   BLOCK=fft_top FLOW_SDC=constraints/fft_top/flow.sdc CORNER=TT DB=build/fft_top/place.odb \
#   MACRO_MW="fakeregfile_128x64=4.0 fakeregfile_64x64=4.0 fft_lane=50.8" OUT_DIR=build/fft_top/drop \
#   openroad -no_init -exit flow/scripts/drop_probe.tcl
#
# Without the SDC, cells that are not yet placed draw their default power
# wherever they stand, and the probe reads nonsense.
source flow/common/load.tcl
if {$block eq "fft_top"} {
  read_lef $lane_views/$lane_master.lef
  read_liberty $lane_views/${lane_master}_$corner.lib
}
read_db $::env(DB)
read_constraints $::env(FLOW_SDC) $::env(OUT_DIR)/probe_sdc.txt
source $rc_settings

foreach entry $::env(MACRO_MW) {
  lassign [split $entry =] master milliwatts
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      incr found
    }
  }
  if {$found == 0} {
    error "drop_probe: no instance of $master"
  }
}

array set volts [list VDD $corner_volts($corner) VSS 0.0]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $volts($net)
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(OUT_DIR)/$net.csv
}
