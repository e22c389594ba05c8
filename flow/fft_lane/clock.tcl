# fft_lane clock tree settings

set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_sink_diameter 40
set clock_routing_layers M4-M6

# The register files' clock pins come off the tree builder's macro tree and go
# back on the register tree afterwards, so that they are clocked with the flops
# that feed and read them.
set clock_detached_masters $regfile_masters

# Repair after the tree
set hold_margin 10
set setup_margin 0
set repair_buffer_percent 30
