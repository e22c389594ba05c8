# fft_top synthesis, with the lanes as black boxes behind their timing view

yosys -import
source flow/common/platform.tcl
source flow/fft_top/setup.tcl
read_liberty -lib $lane_views/${lane_master}_SS.lib
source flow/common/synth.tcl
