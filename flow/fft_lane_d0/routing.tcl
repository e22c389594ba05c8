# fft_lane revision D0 routing settings

source flow/fft_lane/routing.tcl
