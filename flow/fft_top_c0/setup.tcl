# fft_top revision C0: the A0 settings on the C0 copy of the RTL and the C0 lane

source flow/fft_top/setup.tcl
set rtl_list build/c0/rtl/top/files.f

# Lane views and scan chains come from the C0 lane's own build.
set lane_build build/fft_lane_c0
set lane_views build/fft_top_c0/lane_cts_views
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}

# Short leg
# The leg keeps A0's width unless the banks, the FIFO or the top's cells do not
# fit it, and then widens by the common pitch of M3, M5 and M7.
set leg_step 0.576
set leg_width_limit 60.0
set leg_cell_growth 1.15
set leg_utilization_limit 0.46
