# fft_top clock tree and scan chain settings

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_sink_diameter 40
set clock_routing_layers M4-M7

# Register files hang on the register tree after it is built, as in the lane.
set clock_detached_masters $regfile_masters

# Lane clock pins
# Each lane's clock pin gets a buffer of its own, so that the lane branch can
# be delayed apart from the register tree.
set lane_clock_buffer BUFx12_ASAP7_75t_L
set lane_clock_wire_limit 120

# Lane insertion delay
# A view written from the placed lane has no clock tree inside, and its
# clock-tree path spreads from 139 to 2,846 ps over one unbuffered net. When
# the spread is over this limit we balance to the shortest path instead.
set lane_insertion_spread 250
set delay_buffer BUFx4_ASAP7_75t_L
set max_delay_buffers 12

# Port registers of the core clock within this much of the mean arrival, in ps
set port_register_ports {cube* det_* fault_code*}
set port_register_depth 6
set port_register_skew 25
set port_clock_buffer BUFx4_ASAP7_75t_L
set port_source_reach 120
set delay_buffer_step 22

# Repair after the tree
set hold_margin 10
set setup_margin 0
set repair_buffer_percent 30

# Scan chains by clock. The lanes use scan_in and scan_out 0 to 15.
set scan_chains {clk {16 17 18 19 20 21 22} ring_clk {23}}
