# Revision C0: the B0 RTL with the rebuilt lane units of rtl_c0/ in place

C0_RTL := build/c0/rtl
C0_SOURCES := $(shell find rtl_c0 -type f 2>/dev/null)

.PHONY: c0-rtl

c0-rtl: $(C0_RTL)/applied

# Each file under rtl_c0/ replaces the B0 file of the same path, or joins the copy. A files.f
# there replaces the level's list, and every list in the copy names the copy.
$(C0_RTL)/applied: $(ECO_RTL)/applied $(C0_SOURCES)
	rm -rf $(C0_RTL)
	mkdir -p $(dir $(C0_RTL))
	cp -r $(ECO_RTL) $(C0_RTL)
	rm -f $(C0_RTL)/applied
	cp -r rtl_c0/. $(C0_RTL)/
	sed -i 's|^rtl/|$(C0_RTL)/|; s|^$(ECO_RTL)/|$(C0_RTL)/|' $(C0_RTL)/*/files.f
	touch $@

-include flow/fft_lane_c0/lane.mk
-include flow/fft_top_c0/top.mk

# Own checks on C0's RTL and synthesized netlists
.PHONY: check-x-c0 check-fault-path-c0 check-fault-reaction-c0 check-c0-units check-vt-c0

check-x-c0: c0-rtl
	X_CHECK_DESIGN=designs/fft_top_c0.json X_CHECK_WORK=build/checks/x_after_reset_c0 bash tests/check_x_after_reset.sh

check-fault-path-c0:
	python3 flow/scripts/fault_path_stages.py --lane build/fft_lane_c0/synth.v --top build/fft_top_c0/synth.v \
	  --work build/checks/fault_path_c0

# C0 has no final database yet, so the share is read after global route.
check-vt-c0:
	openroad -python -exit flow/scripts/vt_share.py build/fft_lane_c0/groute.odb build/fft_top_c0/groute.odb

check-fault-reaction-c0: c0-rtl
	python3 tests/fault_reaction/run_fault_reaction.py --product rtl-c0

# Each rebuilt unit against its B0 module, cycle for cycle
C0_UNITS := $(basename $(notdir $(subst _tb.sv,.sv,$(wildcard tests/c0_units/*_tb.sv))))

check-c0-units: c0-rtl
	python3 tests/c0_units/run_compare.py $(C0_UNITS)

# Per-unit cell counts of the lane from a hierarchical synthesis, for the size record
.PHONY: unit-sizes-b0 unit-sizes-c0

unit-sizes-b0: eco-rtl
	mkdir -p build/sizes/b0
	BLOCK=fft_lane RTL_LIST=$(ECO_RTL)/lane/files.f UNIT_SIZES_DIR=build/sizes/b0 TMPDIR=/tmp \
	  yosys -q -l build/sizes/b0/synth.log -c flow/scripts/unit_sizes.tcl
	python3 flow/scripts/unit_sizes.py build/sizes/b0/stat.json --top fft_lane | tee build/sizes/b0/units.txt

unit-sizes-c0: c0-rtl
	mkdir -p build/sizes/c0
	BLOCK=fft_lane RTL_LIST=$(C0_RTL)/lane/files.f UNIT_SIZES_DIR=build/sizes/c0 TMPDIR=/tmp \
	  yosys -q -l build/sizes/c0/synth.log -c flow/scripts/unit_sizes.tcl
	python3 flow/scripts/unit_sizes.py build/sizes/c0/stat.json --top fft_lane | tee build/sizes/c0/units.txt
