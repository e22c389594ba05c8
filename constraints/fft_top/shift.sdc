# fft_top in scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Shifting holds scan_en high, which selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
