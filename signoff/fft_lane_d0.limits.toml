# Norbergite-FFT lane partition, revision D0: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_32x46 = 3.0

# Outline at 46% utilization from D0's count at its netlist freeze, 162.92 x 82.89 um
[[goal]]
figure = "die_area_um2"
max = 13510
