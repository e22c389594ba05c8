# fft_top revision D0: C0's RTL and settings on the D0 lane, synthesized for area

source flow/fft_top_c0/setup.tcl

# The top's RTL is C0's with the mends of rtl_d0/.
set rtl_list build/d0/rtl/top/files.f

# The lanes come in as black boxes from their timing view, which carries no BF_WIDTH, so the top's
# override of it is dropped there. The lanes are hardened at the delivered width, 17.
set slang_options {-Wno-undefined-param-override}

# Lane views and scan chains come from the D0 lane's own build.
set lane_build build/fft_lane_d0
set lane_views build/fft_top_d0/lane_cts_views
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}

# Kogge-Stone carry logic stays only in these adders, by flattened cell name.
set kogge_stone_adders {}

# ABC delay targets in ABC's own ps at SS, before wire, derived in the synthesis record
set abc_target 935

# det_ready reaches the detection FIFO's queue registers within its 425 ps budget, so the FIFO is
# mapped against what the budget leaves of the cycle.
set abc_shares {
  detection_fifo* 520
}
