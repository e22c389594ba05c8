# fft_lane routing settings

# Global route
# The first detailed route put 79% of its 15,172 markers on M2, which global routing had filled to 49%
# while M5 and M6 stayed under 3%. These adjustments move M2 demand from 202,000 to 119,000 tracks, mostly onto M4.
array set layer_adjustment {M2 0.60 M3 0.45 M4 0.30 M5 0.20 M6 0.20}

# Repair on global-route parasitics
set route_setup_margin 0
set route_hold_margin 10
set route_buffer_percent 10

# Detailed route
# The router stops after this many iterations even with markers left, so that a run that stalls still
# writes a database to judge.
set route_end_iteration 40
