# fft_lane revision C0: the A0 settings on the C0 copy of the RTL

source flow/fft_lane/setup.tcl
set rtl_list build/c0/rtl/lane/files.f
