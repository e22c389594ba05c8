# fft_top revision C0 timing ECO: the common round, with the router run again on pins it cannot reach

source flow/fft_top_c0/route_access.tcl
source flow/common/timing_eco.tcl
