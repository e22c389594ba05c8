# fft_top settings of the timing ECO on the routed database

set route_setup_margin 0
set route_hold_margin 10
set route_buffer_percent 10

# The router stops after this many iterations even with markers left, so that a run that stalls still
# writes a database to judge.
set route_end_iteration 40
