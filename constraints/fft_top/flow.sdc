# fft_top for placement, clock tree and repair

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

source [file join [file dirname [info script]] common.sdc]

# Scan enable
# scan_en is left free so that the shift paths get hold repair at the functional period.
# It settles during the slow shift cycles before a capture, so only its hold is timed here.
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$core_arrival -max 4000 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The scan ports' 4.0 ns budget belongs to the 10 ns shift clock and cannot be met at 943 ps.
# We repair their hold here and leave setup to mode shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
