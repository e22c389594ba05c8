# Project checks that sign-off does not make

.PHONY: check-x check-fault-path check-vt check-scan-shift check-lane-crossing

# These read the synthesized and placed databases unless the sign-off run points them at the final ones.
FAULT_PATH_STAGE ?= synth
VT_STAGE ?= place
SCAN_SHIFT_NETLIST ?=

check-x:
	bash tests/check_x_after_reset.sh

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
