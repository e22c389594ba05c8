# Project checks that sign-off does not make

.PHONY: check-x check-fault-path check-vt check-scan-shift

check-x:
	bash tests/check_x_after_reset.sh

check-fault-path:
	python3 flow/scripts/fault_path_stages.py --lane build/fft_lane/synth.v --top build/fft_top/synth.v

check-vt:
	openroad -python -exit flow/scripts/vt_share.py build/fft_lane/place.odb build/fft_top/place.odb

check-scan-shift:
	bash tests/scan_shift/check_scan_shift.sh
