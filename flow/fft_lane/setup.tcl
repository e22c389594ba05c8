# fft_lane settings by stage

set top_module fft_lane

# Synthesis
set rtl_list rtl/lane/files.f
set keep_modules {round_half}
set synth_vts {LVT RVT}
set block_dont_use {}

# Floorplan
set target_utilization 0.46
set cell_growth 1.15
set aspect_ratio 2.0
set core_margin 1.08

# Register files on the south edge, west to east in stage order. BF1 and BF2
# face each other across a channel that holds their butterflies, and BF3's
# file stands back to back with BF2's, facing east.
set regfile_order {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
array set regfile_orient {fakeregfile_128x64 MY fakeregfile_64x64 R0 fakeregfile_32x46 MY}
set regfile_channel 16.2
set macro_halo 2.0

# Pins on the north edge
set pin_layer M5
set pin_pitch 0.192
set pin_edge_offset 2.0
set west_pins {in_valid in_last in_i* in_q* in_i_res* in_q_res*}
set middle_pins {clk rst_n}
set east_pins {fc_* cfg_* pwr_* flt_* st_* scan_*}

# Power grid
set strap_pitch 5.4
set regfile_strap_width 0.216
set regfile_strap_pitch 0.768
set supply_pin_layer M6

# Placement
set place_density 0.60
set max_routing_layer M6
set min_routing_layer M2
