# fft_top revision C0 settings of the routed-database rounds, as in A0

source flow/fft_top/routing.tcl
