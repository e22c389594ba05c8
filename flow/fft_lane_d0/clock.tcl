# fft_lane revision D0 clock tree settings

source flow/fft_lane/clock.tcl
