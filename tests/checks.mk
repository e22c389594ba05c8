# Project checks that sign-off does not make

.PHONY: check-x check-fault-path check-vt check-scan-shift check-lane-crossing check-fault-reaction \
  check-x-b0 check-fault-path-b0 check-vt-b0 check-scan-shift-b0 check-lane-crossing-b0

# These read the synthesized and placed databases unless the sign-off run points them at the final ones.
FAULT_PATH_STAGE ?= synth
VT_STAGE ?= place
SCAN_SHIFT_NETLIST ?=

check-x:
	bash tests/check_x_after_reset.sh

# The same run on the B0 RTL: each file that the ECO patches change replaces its A0 file.
ECO_RTL_CHANGED := $(patsubst b/rtl/%,build/eco/rtl_b0/%,$(shell sed -n 's|^+++ ||p' eco/eco_a.patch eco/eco_b.patch))

check-x-b0: eco-rtl
	X_CHECK_WORK=build/checks/x_after_reset_b0 bash tests/check_x_after_reset.sh $(ECO_RTL_CHANGED)

check-fault-path:
	python3 flow/scripts/fault_path_stages.py --lane build/fft_lane/$(FAULT_PATH_STAGE).v --top build/fft_top/$(FAULT_PATH_STAGE).v

check-vt:
	openroad -python -exit flow/scripts/vt_share.py build/fft_lane/$(VT_STAGE).odb build/fft_top/$(VT_STAGE).odb

check-scan-shift:
	bash tests/scan_shift/check_scan_shift.sh $(if $(SCAN_SHIFT_NETLIST),--lane $(SCAN_SHIFT_NETLIST))

TOP_DEF ?= build/fft_top/final.def

check-lane-crossing:
	python3 flow/scripts/top_wire_over_lanes.py $(TOP_DEF) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(LANE_VIEWS)/fft_lane.lef

# Injected faults through the ring, on any of rtl-a0, rtl-b0, netlist-a0 and netlist-b0
# The product checker's injection needs a CFAR pass of its own, about four minutes a netlist run.
FAULT_REACTION_RUNS ?= rtl-a0 rtl-b0 netlist-a0 netlist-b0
FAULT_REACTION_OPTIONS ?= --product

check-fault-reaction:
	python3 tests/fault_reaction/run_fault_reaction.py $(FAULT_REACTION_OPTIONS) $(FAULT_REACTION_RUNS)

# The same checks on the final databases of revision B0
# The ECOs add no flop and move no chain, so the A0 stitch summaries describe the B0 chains too.
check-fault-path-b0:
	python3 flow/scripts/fault_path_stages.py --lane build/fft_lane_b0/final.v --top build/fft_top_b0/final.v \
	  --work build/checks/fault_path_b0

check-vt-b0:
	openroad -python -exit flow/scripts/vt_share.py build/fft_lane_b0/final.odb build/fft_top_b0/final.odb

check-scan-shift-b0:
	bash tests/scan_shift/check_scan_shift.sh --lane build/fft_lane_b0/final.v --top build/fft_top_b0/final.v \
	  --work build/checks/scan_shift_b0

check-lane-crossing-b0:
	python3 flow/scripts/top_wire_over_lanes.py build/fft_top_b0/final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef build/fft_lane_b0/views/fft_lane.lef
