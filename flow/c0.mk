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
-include flow/signoff_c0.mk

# Own checks of revision C0
# The checks of routed data read the final databases unless C0_CHECK_STAGE names another stage's files
# (route, groute). C0_CHECK_LANE and C0_CHECK_TOP point them at copies in other folders.
C0_CHECK_STAGE ?= final
C0_CHECK_LANE ?= $(LANE_C0)
C0_CHECK_TOP ?= $(TOP_C0)
C0_CHECK_LANE_VIEWS ?= $(C0_CHECK_LANE)/views

.PHONY: check-x-c0 check-c0-units check-fault-path-c0 check-vt-c0 check-scan-shift-c0 check-flat-timing-c0 \
  check-floorplan-final-c0 check-lane-crossing-final-c0 check-fault-reaction-c0 checks-c0

check-x-c0: c0-rtl
	X_CHECK_DESIGN=designs/fft_top_c0.json X_CHECK_WORK=build/checks/x_after_reset_c0 bash tests/check_x_after_reset.sh

# Each rebuilt unit against its B0 module, cycle for cycle
C0_UNITS := $(basename $(notdir $(subst _tb.sv,.sv,$(wildcard tests/c0_units/*_tb.sv))))

check-c0-units: c0-rtl
	python3 tests/c0_units/run_compare.py $(C0_UNITS)

# CI counts the stages on the synthesized netlists.
C0_FAULT_PATH_STAGE ?= synth

check-fault-path-c0:
	python3 flow/scripts/fault_path_stages.py --lane $(C0_CHECK_LANE)/$(C0_FAULT_PATH_STAGE).v \
	  --top $(C0_CHECK_TOP)/$(C0_FAULT_PATH_STAGE).v --work build/checks/fault_path_c0

# The records give the share after global route.
C0_VT_STAGE ?= groute

check-vt-c0:
	openroad -python -exit flow/scripts/vt_share.py $(C0_CHECK_LANE)/$(C0_VT_STAGE).odb $(C0_CHECK_TOP)/$(C0_VT_STAGE).odb

# The final netlists are taken as written. Before that, the stage's database is written out.
C0_SCAN_SHIFT_NETLISTS = $(if $(filter final,$(C0_CHECK_STAGE)), \
  --lane $(C0_CHECK_LANE)/final.v --top $(C0_CHECK_TOP)/final.v, \
  --lane-db $(C0_CHECK_LANE)/$(C0_CHECK_STAGE).odb --top-db $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).odb)

check-scan-shift-c0:
	bash tests/scan_shift/check_scan_shift.sh $(C0_SCAN_SHIFT_NETLISTS) \
	  --lane-summary $(C0_CHECK_LANE)/reports/scan_summary.txt --top-summary $(C0_CHECK_TOP)/reports/scan_summary.txt \
	  --work build/checks/scan_shift_c0

C0_FLAT_TIMING_OPTIONS ?=

check-flat-timing-c0:
	python3 flow/scripts/flat_timing.py --block fft_top_c0 --top-db $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).odb \
	  --top-netlist $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).v --lane-netlist $(C0_CHECK_LANE)/$(C0_CHECK_STAGE).v \
	  --top-spef '$(C0_CHECK_TOP)/$(C0_CHECK_STAGE).{corner}.spef' --lane-spef '$(C0_CHECK_LANE)/$(C0_CHECK_STAGE).{corner}.spef' \
	  --lane-views $(C0_CHECK_LANE_VIEWS) --out build/checks/flat_timing_c0 $(C0_FLAT_TIMING_OPTIONS)

check-floorplan-final-c0:
	status=0; \
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan_c0.py --build $(C0_CHECK_LANE) --final $(C0_CHECK_STAGE) || status=1; \
	$(OPENROAD_PYTHON) flow/scripts/top_c0_check_floorplan.py --final $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).odb || status=1; \
	exit $$status

# Top wire inside the lanes, from the routed top's DEF
check-lane-crossing-final-c0:
	python3 flow/scripts/top_wire_over_lanes.py --routed $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(C0_CHECK_LANE_VIEWS)/fft_lane.lef

# CI injects into the RTL only. A netlist run takes about a quarter of an hour.
C0_FAULT_REACTION_RUNS ?= rtl-c0
C0_FAULT_REACTION_NETLISTS = $(if $(filter netlist-c0,$(C0_FAULT_REACTION_RUNS)), \
  --lane-netlist $(C0_CHECK_LANE)/$(C0_CHECK_STAGE).v --top-netlist $(C0_CHECK_TOP)/$(C0_CHECK_STAGE).v)

check-fault-reaction-c0: c0-rtl
	python3 tests/fault_reaction/run_fault_reaction.py --product $(C0_FAULT_REACTION_RUNS) $(C0_FAULT_REACTION_NETLISTS)

# Every C0 check on the final databases, one after the other. A miss does not stop the checks after it,
# and the list with times goes to build/checks/checks_c0.txt.
C0_RELEASE_CHECKS := check-x-c0 check-c0-units check-fault-path-c0 check-vt-c0 check-scan-shift-c0 check-flat-timing-c0 \
  check-floorplan-final-c0 check-lane-crossing-final-c0 check-fault-reaction-c0

checks-c0:
	@mkdir -p build/checks
	@rm -f build/checks/checks_c0.txt
	failed=; \
	for check in $(C0_RELEASE_CHECKS); do \
	  start=$$SECONDS; \
	  verdict=PASS; \
	  $(MAKE) $$check C0_FAULT_PATH_STAGE=$(C0_CHECK_STAGE) C0_VT_STAGE=$(C0_CHECK_STAGE) \
	    C0_FAULT_REACTION_RUNS="rtl-c0 netlist-c0" || { verdict=FAIL; failed="$$failed $$check"; }; \
	  printf '%-5s %-30s %6d s\n' $$verdict $$check $$((SECONDS - start)) >> build/checks/checks_c0.txt; \
	done; \
	cat build/checks/checks_c0.txt; \
	if [ -n "$$failed" ]; then echo "checks-c0: FAIL in$$failed"; exit 1; fi; \
	echo "checks-c0: PASS"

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
