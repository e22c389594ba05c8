# fft_lane abstract for the top

set abstract_blocked_layers {M1 M2 M3 M4 M5 M6}
set abstract_pin_layer M5

# The pin-layer slots reach only as deep as the pins. With 0.024 or 0.048 um
# beside each pin the top's detailed router found no access point to any lane
# pin; 0.072 um leaves it room.
set abstract_pin_strip 0.384
set abstract_slot_margin 0.072
