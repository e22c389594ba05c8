# fft_top revision D0 clock tree and scan chain settings, as in C0

source flow/fft_top_c0/clock.tcl

# Port paths of the core clock, whose registers the tree balances to the mean arrival
set port_path_inputs {cube* det_ready}
set port_path_outputs {cube*_ready det_valid det_data* fault_code*}
