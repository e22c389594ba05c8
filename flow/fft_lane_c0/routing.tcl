# fft_lane revision C0 routing settings

source flow/fft_lane/routing.tcl
