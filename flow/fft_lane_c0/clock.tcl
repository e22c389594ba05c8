# fft_lane revision C0 clock tree settings

source flow/fft_lane/clock.tcl
