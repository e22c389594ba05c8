# fft_top revision D0 settings of the routed-database rounds, as in C0

source flow/fft_top_c0/routing.tcl
