include = "signoff/fft_top_d0.limits.toml"
design = "designs/fft_top_d0.json"
# The top holds four lanes and the whole die's wiring, so its tools get twice the time-outs.
patience = 2

[vars]
lane_views = "build/fft_lane_d0/views"
# odb may name an earlier stage's database, such as the floorplan's at the netlist freeze.
odb = "build/fft_top_d0/final.odb"

# Revision D0: C0's top RTL with the D0 lanes, synthesized for area, on its own floorplan
[files]
synth = "build/fft_top_d0/synth.v"
odb = "$odb"
gds = "build/fft_top_d0/final.gds"

# D0's outline joins the specification's limits once its netlists are frozen.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fft_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fft_top/shift.sdc"]

# Port budgets in shift
# The functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name = ["cube*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["det_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["fault_code*"]
modes = ["shift"]
output_ns = [0.0, 0.330]
load_ff = 10

# Scan, clock and reset ports
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# Lane partition
# lane_views may point at the views of an earlier lane database while the final ones are built.
[[macro]]
name = "fft_lane"
lef = "$lane_views/fft_lane.lef"
gds = "build/fft_lane_d0/final.gds"
lib = { slow = "$lane_views/fft_lane_SS.lib", typical = "$lane_views/fft_lane_TT.lib", fast = "$lane_views/fft_lane_FF.lib" }

# Register files, also those inside the lanes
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

# Resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin feeds only the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_to_core.u_*.request", "u_ring_to_core.u_*.acknowledge", "*config_loaded"]
reason = "request and acknowledge of the commit, injection and clear handshakes, and the reload request after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_to_ring.*.u_count.*", "u_core_to_ring.lane_status", "fault_code"]
reason = "Gray-coded event counts and sticky status and fault flags, each bit through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["*inject_class*"]
to = ["g_channel*.u_channel.cfg_inject_class"]
reason = "the channel registers copy the held injection class every cycle, and a lane reads it only with cfg_inject, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*commit_data", "*inject_target", "*inject_class*", "*clear_mask"]
reason = "payloads that the ring side holds while its request is up, taken in clk only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in moves only while scan_en is high, so in functional operation the lanes' scan inputs see a still level"
