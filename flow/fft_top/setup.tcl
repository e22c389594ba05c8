# fft_top settings by stage

set top_module fft_top
set clock_port clk
set clock_period 943

# Synthesis
set rtl_list rtl/top/files.f
set keep_modules {}
set synth_vts {LVT RVT}
set block_dont_use {}

# Lane views. LANE_VIEWS may point at an earlier abstract of the lane while
# its final views are being built.
set lane_master fft_lane
set lane_views build/fft_lane/views
if {[info exists ::env(LANE_VIEWS)]} {
  set lane_views $::env(LANE_VIEWS)
}

# Floorplan
set core_margin 1.08
set leg_width 45.0
set channel_limit 12.0
set channel_height 11.88
set column_gap 2.1
set notch_share 0.30
set bank_gap 3.0
set bank_edge_gap 1.08
set fifo_offset 14.04
set macro_halo 2.16
set lane_halo 0.27

# Pins
set cube_pin_layer M4
set cube_pin_spacing 3
set south_pin_layer M5
set south_pin_start 2.0
set south_pin_spacing 3
set notch_pin_layer M4
set notch_pin_spacing 12
set pin_depth 0.2

# Mouth of the channel, against the global router's grid
set mouth_layers {M2 M4 M6}
set long_run_layers {M4 M6}
set global_route_adjustment 0.25

# Power grid
set strap_pitch 5.4
# M7 straps every 2.7 um: at 10.8 um a lane's 51 mW dropped 13 mV (1.9%)
# through them in a drop probe of the placed top, against the top's 1.2%.
set top_strap_pitch 2.7
set regfile_strap_width 0.216
set regfile_strap_pitch 0.768
set supply_pin_layer M7

# Placement
set place_density 0.70
set lane_register_width 12.0
set port_register_reach 30.0
set port_register_margin 1.0
set max_routing_layer M7
set min_routing_layer M2
