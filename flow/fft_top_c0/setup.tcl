# fft_top revision C0: the A0 settings on the C0 copy of the RTL

source flow/fft_top/setup.tcl
set rtl_list build/c0/rtl/top/files.f
