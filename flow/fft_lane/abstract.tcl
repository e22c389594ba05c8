# fft_lane abstract for the top

set abstract_blocked_layers {M1 M2 M3 M4 M5 M6}
set abstract_pin_layer M5
set abstract_pin_strip 1.0
