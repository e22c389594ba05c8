# fft_lane constraints shared by the modes func, shift and flow

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Register files
# The register files have a typical view only, and the kit's own cells slow by about 1.5 from TT to SS.
# We derate them by 1.5 at the slow corner and by 10% elsewhere. Sessions that set no corner role take the slow one.
set regfile_derate 1.5
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
  set regfile_derate 1.1
}
set regfiles [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -early 0.9 $regfiles
set_timing_derate -cell_delay -late $regfile_derate $regfiles
set_timing_derate -cell_check -early $regfile_derate $regfiles
set_timing_derate -cell_check -late $regfile_derate $regfiles

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# Channel and cube port registers of the top
# Every lane port is register to register with the top. The lane side is a port register beside its pin,
# while the top side crosses the channel and, for lanes 2 and 3, about 150 um of M7 over the other lanes,
# so the top gets most of the period. An output keeps 50 ps more on the lane side for the port buffer
# that drives the route to the channel, which takes close to 100 ps.
set lane_inputs [get_ports {in_* fc_* cfg_* rst_n}]
set_input_delay {*}$core_arrival -min 0 $lane_inputs
set_input_delay {*}$core_arrival -max 600 $lane_inputs

set lane_outputs [get_ports {pwr_* flt_class* st_*}]
set_output_delay {*}$core_arrival -min 0 $lane_outputs
set_output_delay {*}$core_arrival -max 550 $lane_outputs

# Scan chains
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_in*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
set_output_delay {*}$core_arrival -max 4000 [get_ports scan_out*]
