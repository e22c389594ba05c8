# fft_top constraints shared by the modes func, shift and flow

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
set ring_arrival [at_mean_arrival ring_clk]

# Cube streams
# cube{k}_ready returns over the same far-side path as the data, so it gets the input budget.
set cube_inputs [get_ports {cube*_valid cube*_last cube*_i cube*_q cube*_i_res cube*_q_res}]
set_input_delay {*}$core_arrival -min 0 $cube_inputs
set_input_delay {*}$core_arrival -max 470 $cube_inputs
set_output_delay {*}$core_arrival -min 0 [get_ports cube*_ready]
set_output_delay {*}$core_arrival -max 470 [get_ports cube*_ready]

# Detections
set_input_delay {*}$core_arrival -min 0 [get_ports det_ready]
set_input_delay {*}$core_arrival -max 425 [get_ports det_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports {det_valid det_data}]
set_output_delay {*}$core_arrival -max 425 [get_ports {det_valid det_data}]

# Fault code to the safety island
set_output_delay {*}$core_arrival -min 0 [get_ports fault_code]
set_output_delay {*}$core_arrival -max 330 [get_ports fault_code]

# Register ring
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -max 4000 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -max 4000 [get_ports ring_out_*]

# Scan chains
# Chains 0 to 22 shift on clk and chain 23 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -max 4000 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -max 4000 [get_ports $core_scan_out]
set_input_delay {*}$ring_arrival -min 0 [get_ports {scan_in[23]}]
set_input_delay {*}$ring_arrival -max 4000 [get_ports {scan_in[23]}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {scan_out[23]}]
set_output_delay {*}$ring_arrival -max 4000 [get_ports {scan_out[23]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous pins that feed only their two-stage synchronizers. We bound the route
# to the first stage by one core period and drop the hold check, which has no launching clock to refer to.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core and ring clock crossings
# clk and ring_clk are asynchronous. Every path between them ends in a synchronizer or in data that a handshake
# holds still, so we bound each path by one core period and drop hold. The bound also keeps the bits of a
# Gray-coded count within one core cycle of each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
