# Power grid of a block with its supply pins on the top strap layer

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: each draws its whole current at one point of its M4 rails
# in the static drop analysis, so the core's straps alone (one pair every
# 5.4 um) left 3.7% of drop at the 32x46 file. Wide M5 straps at a short
# pitch over each file take the rails up to the M6 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
source flow/common/regfile_vias.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}
