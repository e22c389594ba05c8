# fft_top revision D0 synthesis, with the lanes as black boxes behind their timing view

yosys -import
source flow/common/platform.tcl
source flow/fft_top_d0/setup.tcl
read_liberty -lib $lane_views/${lane_master}_SS.lib
source flow/d0/synth.tcl
