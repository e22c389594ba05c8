include = "signoff/fft_lane_d0.limits.toml"
design = "designs/fft_lane_d0.json"

# odb may name an earlier stage's database, such as the floorplan's at the netlist freeze.
[vars]
odb = "build/fft_lane_d0/final.odb"

# Revision D0: C0's RTL synthesized for area, on its own floorplan
[files]
synth = "build/fft_lane_d0/synth.v"
odb = "$odb"
gds = "build/fft_lane_d0/final.gds"

# D0's outline joins the specification's limits once its netlists are frozen.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fft_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_lane/shift.sdc"]

# Port budgets
# The lane's ports meet registers of the top, so these budgets are our own split of the period.
[[timing.port]]
name = ["in_*", "fc_*", "cfg_*", "rst_n"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pwr_*", "flt_class*", "st_*"]
output_ns = [0.0, 0.550]
load_ff = 10

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

# Register files
# The kit's Verilog models of the register files have other ports than their LEF, so we use our own.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
