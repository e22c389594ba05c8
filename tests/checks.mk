# Project checks that sign-off does not make

.PHONY: check-x check-fault-path check-vt check-scan-shift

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
	bash tests/scan_shift/check_scan_shift.sh $(SCAN_SHIFT_NETLIST)
