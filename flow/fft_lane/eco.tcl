# fft_lane ECO settings

# ECO A touches only the roundings of the eight butterflies, each its own
# round_half instance that synthesis keeps.
set eco_base_stage final
set eco_instances {u_bf*.g_round*.u_round_sum u_bf*.g_round*.u_round_difference}
set eco_max_moved_fraction 0.01
set eco_frozen {macros pins clock_tree}
