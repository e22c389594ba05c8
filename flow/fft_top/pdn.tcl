# fft_top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The M7 straps run the full height of the die, across the
# lanes as well, and are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the deck's cut spacing, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: the M7 straps that cross a lane drop onto its M6 supply straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files: as in the lane, wide M5 straps at a short pitch take their
# M4 rails up to the M6 straps.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo $macro_halo
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_strap_width -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
source flow/common/regfile_vias.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net
}
