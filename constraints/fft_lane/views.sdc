# fft_lane timing views for the top

# The top applies its own uncertainty, derates and port drivers to these arcs. A driving cell on clk
# would also be counted into every arc, so the views are written from the clock and the mode alone.
create_clock -name clk -period 943 [get_ports clk]

# The arcs carry the lane's own clock insertion.
set_propagated_clock [get_clocks clk]

# Views describe functional operation with scan_en low.
set_case_analysis 0 [get_ports scan_en]
