# fft_lane revision D0: C0's RTL and settings, synthesized for area

source flow/fft_lane_c0/setup.tcl

# Kogge-Stone carry logic stays only in these adders, by flattened cell name.
set kogge_stone_adders {}

# ABC delay targets in ABC's own ps at SS, before wire. The synthesis record derives them from the
# period, C0's placed paths and ABC's reading of C0's mapped netlist.
set abc_target 935

# BF7 and BF8 add and round in one cycle, split by the kept rounding modules. The butterfly keeps 91%
# of the cycle, as in C0's mapped worst path, and each rounding the rest.
set abc_shares {
  round_half$fft_lane.u_bf7.* 85
  round_half$fft_lane.u_bf8.* 85
  butterfly$fft_lane.u_bf7 850
  butterfly$fft_lane.u_bf8 850
}
