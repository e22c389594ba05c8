# Norbergite-FFT top level, revision D0: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "cube*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fault_code*"
modes = ["func"]
output_ns = [0.0, 0.330]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0

[[goal]]
figure = "bench_range_bin_cycles"
max = 1024

# Bounding box of the L at D0's netlist freeze, 374.54 x 273.24 um
[[goal]]
figure = "die_area_um2"
max = 102400
