# fft_lane in functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional operation holds scan_en low, which selects the data inputs and turns off the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# The chains shift only in mode shift. Here scan_in is never selected and scan_out carries no function, so we cut both.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
