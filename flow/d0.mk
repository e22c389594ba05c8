# Revision D0: C0's RTL with the top's mends of rtl_d0/, synthesized and implemented for area

D0_RTL := build/d0/rtl
D0_SOURCES := $(shell find rtl_d0 -type f)

.PHONY: d0-rtl

d0-rtl: $(D0_RTL)/applied

# Each file under rtl_d0/ replaces the C0 file of the same path, and every list in the copy names the
# copy. The lane's files are C0's, and the D0 lane is built from C0's copy.
$(D0_RTL)/applied: build/c0/rtl/applied $(D0_SOURCES)
	rm -rf $(D0_RTL)
	mkdir -p $(dir $(D0_RTL))
	cp -r build/c0/rtl $(D0_RTL)
	rm -f $(D0_RTL)/applied
	cp -r rtl_d0/. $(D0_RTL)/
	sed -i 's|^build/c0/rtl/|$(D0_RTL)/|' $(D0_RTL)/*/files.f
	touch $@

-include flow/fft_lane_d0/lane.mk
-include flow/fft_top_d0/top.mk

.PHONY: freeze-d0 d0-inverters

# Inverters beside the flops of both synthesized netlists
d0-inverters:
	python3 flow/d0/flop_inverters.py $(LANE_D0)/synth.v | tee $(LANE_D0)/reports/synth_inverters.txt
	python3 flow/d0/flop_inverters.py $(TOP_D0)/synth.v | tee $(TOP_D0)/reports/synth_inverters.txt

# Netlist freeze: both levels' benches and the proof of each synthesized netlist against the RTL. The
# proof reads the floorplan's database, whose netlist is the synthesized one with scan flops in place.
freeze-d0: fft_lane_d0.floorplan fft_top_d0.floorplan
	signoff run signoff/fft_lane_d0.toml --out build/signoff/fft_lane_d0_freeze --only lock,design,bench,rtl \
	  -D odb=$(LANE_D0)/floorplan.odb
	signoff run signoff/fft_top_d0.toml --out build/signoff/fft_top_d0_freeze --only lock,design,bench,rtl \
	  -D odb=$(TOP_D0)/floorplan.odb -D lane_views=$(TOP_D0_VIEWS)
	$(MAKE) check-fault-path-d0

# Flat timing before routing: the lane's clock tree and the globally routed top, both with placement
# parasitics, linked flat, in both modes at SS, TT and FF
D0_FLAT_TOP_STAGE ?= groute
D0_FLAT_LANE_STAGE ?= cts
D0_FLAT = $(D0_CHECK_WORK)/flat_timing_d0
# The lane's clock wires as its tree stage and its views time them (tree), or at the platform's
# estimate (platform)
D0_FLAT_LANE_CLOCK_RC ?= tree

.PHONY: d0-placed-parasitics check-flat-timing-placed-d0 check-view-hold-d0

d0-placed-parasitics:
	for corner in $(CORNERS); do \
	  BLOCK=fft_lane_d0 CORNER=$$corner PARASITICS_STAGE=$(D0_FLAT_LANE_STAGE) PARASITICS_CLOCK_RC=$(D0_FLAT_LANE_CLOCK_RC) \
	    $(OPENROAD) flow/d0/placed_parasitics.tcl \
	    > $(LANE_D0)/logs/$(D0_FLAT_LANE_STAGE)_spef_$$corner.log & \
	  BLOCK=fft_top_d0 LANE_VIEWS=$(TOP_D0_VIEWS) CORNER=$$corner PARASITICS_STAGE=$(D0_FLAT_TOP_STAGE) PARASITICS_CLOCK_RC=tree \
	    $(OPENROAD) flow/d0/placed_parasitics.tcl > $(TOP_D0)/logs/$(D0_FLAT_TOP_STAGE)_spef_$$corner.log & \
	done; \
	wait

check-flat-timing-placed-d0: d0-placed-parasitics
	python3 flow/scripts/flat_timing.py --block fft_top_d0 --top-db $(TOP_D0)/$(D0_FLAT_TOP_STAGE).odb \
	  --top-netlist $(TOP_D0)/$(D0_FLAT_TOP_STAGE).v --lane-netlist $(LANE_D0)/$(D0_FLAT_LANE_STAGE).v \
	  --top-spef '$(TOP_D0)/$(D0_FLAT_TOP_STAGE).{corner}.spef' --lane-spef '$(LANE_D0)/$(D0_FLAT_LANE_STAGE).{corner}.spef' \
	  --lane-views $(TOP_D0_VIEWS) --out $(D0_FLAT)

# Hold of the paths from the lanes' outputs at FF, through the lane's view and flat, on the SDC that
# the flat check resolved
check-view-hold-d0:
	for read in view flat; do \
	  CORNER=FF BOUNDARY_READ=$$read LANE_VIEW=$(TOP_D0_VIEWS)/fft_lane_FF.lib TOP_NETLIST=$(TOP_D0)/$(D0_FLAT_TOP_STAGE).v \
	    LANE_NETLIST=$(LANE_D0)/$(D0_FLAT_LANE_STAGE).v TOP_SPEF=$(TOP_D0)/$(D0_FLAT_TOP_STAGE).FF.spef \
	    LANE_SPEF=$(LANE_D0)/$(D0_FLAT_LANE_STAGE).FF.spef TOP_SDC=$(D0_FLAT)/func_FF/top.sdc \
	    BOUNDARY_OUT=$(D0_FLAT)/boundary_hold_$$read.txt sta -threads 4 -no_init -exit flow/d0/boundary_hold.tcl \
	    > $(D0_FLAT)/boundary_hold_$$read.log & \
	done; \
	wait
	python3 flow/d0/view_against_flat.py $(D0_FLAT)/boundary_hold_view.txt $(D0_FLAT)/boundary_hold_flat.txt \
	  | tee $(D0_FLAT)/view_against_flat.txt

# Own checks of revision D0
# The checks of routed data read the final databases unless D0_CHECK_STAGE names another stage's files
# (route, groute). D0_CHECK_LANE and D0_CHECK_TOP point them at copies in other folders, and
# D0_CHECK_WORK moves their work folders.
D0_CHECK_STAGE ?= final
D0_CHECK_LANE ?= $(LANE_D0)
D0_CHECK_TOP ?= $(TOP_D0)
D0_CHECK_LANE_VIEWS ?= $(D0_CHECK_LANE)/views
D0_CHECK_WORK ?= build/checks

.PHONY: check-x-d0 check-units-d0 check-fault-path-d0 check-vt-d0 check-scan-shift-d0 check-flat-timing-d0 \
  check-floorplan-final-d0 check-lane-crossing-final-d0 check-lane-crossing-d0 check-fault-reaction-d0 checks-d0

check-x-d0: d0-rtl
	X_CHECK_DESIGN=designs/fft_top_d0.json X_CHECK_WORK=$(D0_CHECK_WORK)/x_after_reset_d0 bash tests/check_x_after_reset.sh

# D0's lane files are C0's, so C0's unit compares run on D0's copy of them.
check-units-d0: d0-rtl
	python3 tests/c0_units/run_compare.py $(C0_UNITS) --c0 $(D0_RTL) --work $(D0_CHECK_WORK)/units_d0

# Verilator's make would join a parallel make's job server and fill every free slot with compiles.
check-units-d0: MAKEFLAGS :=

# CI counts the stages on the synthesized netlists.
D0_FAULT_PATH_STAGE ?= synth

check-fault-path-d0:
	python3 flow/scripts/fault_path_stages.py --lane $(D0_CHECK_LANE)/$(D0_FAULT_PATH_STAGE).v \
	  --top $(D0_CHECK_TOP)/$(D0_FAULT_PATH_STAGE).v --work $(D0_CHECK_WORK)/fault_path_d0

# SLVT share after global route
D0_VT_STAGE ?= groute

check-vt-d0:
	openroad -python -exit flow/scripts/vt_share.py $(D0_CHECK_LANE)/$(D0_VT_STAGE).odb $(D0_CHECK_TOP)/$(D0_VT_STAGE).odb

# The final netlists are taken as written. Before that, the stage's database is written out.
D0_SCAN_SHIFT_NETLISTS = $(if $(filter final,$(D0_CHECK_STAGE)), \
  --lane $(D0_CHECK_LANE)/final.v --top $(D0_CHECK_TOP)/final.v, \
  --lane-db $(D0_CHECK_LANE)/$(D0_CHECK_STAGE).odb --top-db $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).odb)

check-scan-shift-d0:
	bash tests/scan_shift/check_scan_shift.sh $(D0_SCAN_SHIFT_NETLISTS) \
	  --lane-summary $(D0_CHECK_LANE)/reports/scan_summary.txt --top-summary $(D0_CHECK_TOP)/reports/scan_summary.txt \
	  --work $(D0_CHECK_WORK)/scan_shift_d0

# Flat timing on the extracted parasitics of both routed levels
D0_FLAT_TIMING_OPTIONS ?=

check-flat-timing-d0:
	python3 flow/scripts/flat_timing.py --block fft_top_d0 --top-db $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).odb \
	  --top-netlist $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).v --lane-netlist $(D0_CHECK_LANE)/$(D0_CHECK_STAGE).v \
	  --top-spef '$(D0_CHECK_TOP)/$(D0_CHECK_STAGE).{corner}.spef' --lane-spef '$(D0_CHECK_LANE)/$(D0_CHECK_STAGE).{corner}.spef' \
	  --lane-views $(D0_CHECK_LANE_VIEWS) --out $(D0_CHECK_WORK)/flat_timing_final_d0 $(D0_FLAT_TIMING_OPTIONS)

check-floorplan-final-d0:
	status=0; \
	$(OPENROAD_PYTHON) flow/d0/lane_check_floorplan.py --build $(D0_CHECK_LANE) --final $(D0_CHECK_STAGE) || status=1; \
	$(OPENROAD_PYTHON) flow/d0/top_check_floorplan.py --final $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).odb || status=1; \
	exit $$status

# Top wire inside the lanes, from the routed top's DEF
check-lane-crossing-final-d0:
	python3 flow/scripts/top_wire_over_lanes.py --routed $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(D0_CHECK_LANE_VIEWS)/fft_lane.lef

# The same on the routed top's DEF and then on the global router's guides. D0's lanes 0 and 1 end
# 0.18 um into a gcell, so their pins (0.384 um deep) have their access points in the second gcell
# from the edge: the guides may also hold the gcells of their own net's lane pin (--pin-gcells).
check-lane-crossing-d0: check-lane-crossing-final-d0
	$(OPENROAD_PYTHON) flow/scripts/top_c0_guides_over_lanes.py $(D0_CHECK_TOP)/groute.odb $(D0_CHECK_TOP)/groute.guide \
	  --pin-gcells

# A netlist run (netlist-d0) takes about a quarter of an hour.
D0_FAULT_REACTION_RUNS ?= rtl-d0
D0_FAULT_REACTION_NETLISTS = $(if $(filter netlist-d0,$(D0_FAULT_REACTION_RUNS)), \
  --lane-netlist $(D0_CHECK_LANE)/$(D0_CHECK_STAGE).v --top-netlist $(D0_CHECK_TOP)/$(D0_CHECK_STAGE).v)

check-fault-reaction-d0: d0-rtl
	python3 tests/fault_reaction/run_fault_reaction.py --product $(D0_FAULT_REACTION_RUNS) $(D0_FAULT_REACTION_NETLISTS) \
	  --work $(D0_CHECK_WORK)/fault_reaction

# Every D0 check on the final databases, one after the other. A miss does not stop the checks after it,
# and the list with times goes to checks_d0.txt in D0_CHECK_WORK.
D0_RELEASE_CHECKS := check-x-d0 check-units-d0 check-fault-path-d0 check-vt-d0 check-scan-shift-d0 check-flat-timing-d0 \
  check-floorplan-final-d0 check-lane-crossing-final-d0 check-fault-reaction-d0

checks-d0:
	@mkdir -p $(D0_CHECK_WORK)
	@rm -f $(D0_CHECK_WORK)/checks_d0.txt
	failed=; \
	for check in $(D0_RELEASE_CHECKS); do \
	  start=$$SECONDS; \
	  verdict=PASS; \
	  $(MAKE) $$check D0_FAULT_PATH_STAGE=$(D0_CHECK_STAGE) D0_VT_STAGE=$(D0_CHECK_STAGE) \
	    D0_FAULT_REACTION_RUNS="rtl-d0 netlist-d0" || { verdict=FAIL; failed="$$failed $$check"; }; \
	  printf '%-5s %-30s %6d s\n' $$verdict $$check $$((SECONDS - start)) >> $(D0_CHECK_WORK)/checks_d0.txt; \
	done; \
	cat $(D0_CHECK_WORK)/checks_d0.txt; \
	if [ -n "$$failed" ]; then echo "checks-d0: FAIL in$$failed"; exit 1; fi; \
	echo "checks-d0: PASS"

# Testbench runs of D0's mends, on its RTL at both widths and on its final netlists
-include tests/d0_bench.mk
RELEASE_D0_BENCH := check-d0-bench check-d0-bench-w20 check-d0-bench-gates

-include flow/signoff_d0.mk
