# fft_lane revision C0 from synthesis to global route

LANE_C0 := build/fft_lane_c0
LANE_C0_SDC ?= constraints/fft_lane/flow.sdc
LANE_C0_ENV = BLOCK=fft_lane_c0 FLOW_SDC=$(LANE_C0_SDC)
LANE_C0_SETUP := flow/fft_lane/setup.tcl flow/fft_lane_c0/setup.tcl
LANE_C0_CLOCK := flow/fft_lane/clock.tcl flow/fft_lane_c0/clock.tcl
LANE_C0_ROUTING := flow/fft_lane/routing.tcl flow/fft_lane_c0/routing.tcl

.PHONY: fft_lane_c0.synth fft_lane_c0.floorplan fft_lane_c0.place fft_lane_c0.scan fft_lane_c0.cts fft_lane_c0.groute \
  fft_lane_c0.check fft_lane_c0.early

fft_lane_c0.synth: c0-rtl
	@mkdir -p $(LANE_C0)/logs $(LANE_C0)/reports
	ls rtl_c0/lane > $(LANE_C0)/reports/rtl_units.txt
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/synth.v --log $(LANE_C0)/logs/synth.log \
	  --inputs @$(C0_RTL)/lane/files.f flow/common/platform.tcl flow/common/synth.tcl $(LANE_C0_SETUP) \
	  -- yosys -c flow/common/synth.tcl
	test $(LANE_C0)/reports/synth_units.txt -nt $(LANE_C0)/synth.v || cp $(LANE_C0)/reports/rtl_units.txt $(LANE_C0)/reports/synth_units.txt
	python3 flow/scripts/cell_count.py $(LANE_C0)/synth.v | tee $(LANE_C0)/reports/synth_cells.txt

fft_lane_c0.floorplan: fft_lane_c0.synth
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/floorplan.odb --log $(LANE_C0)/logs/floorplan.log \
	  --inputs $(LANE_C0)/synth.v $(LANE_C0_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/pdn.tcl flow/common/regfile_vias.tcl \
	    flow/common/scan.tcl $(LANE_C0_SETUP) flow/fft_lane/floorplan.tcl \
	  -- $(OPENROAD) flow/fft_lane/floorplan.tcl

fft_lane_c0.place: fft_lane_c0.floorplan
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/place.odb $(LANE_C0)/place.v --log $(LANE_C0)/logs/place.log \
	  --inputs $(LANE_C0)/floorplan.odb $(LANE_C0_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/place.tcl $(LANE_C0_SETUP) \
	  -- $(OPENROAD) flow/common/place.tcl
	python3 flow/scripts/cell_count.py $(LANE_C0)/place.v | tee $(LANE_C0)/reports/place_cells.txt
	$(STAGE) --name fft_lane_c0.picture --outputs $(LANE_C0)/reports/place.png --log $(LANE_C0)/logs/picture.log \
	  --inputs $(LANE_C0)/place.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE_C0)/place.odb $(LANE_C0)/reports/place.png

fft_lane_c0.scan: fft_lane_c0.place
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/scan.odb $(LANE_C0)/reports/scan_chains.txt \
	  $(LANE_C0)/reports/scan_summary.txt --log $(LANE_C0)/logs/scan.log \
	  --inputs $(LANE_C0)/place.odb $(COMMON_TCL) flow/common/stitch.tcl $(LANE_C0_SETUP) \
	  -- $(OPENROAD) flow/common/stitch.tcl
	cat $(LANE_C0)/reports/scan_summary.txt

fft_lane_c0.cts: fft_lane_c0.scan
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/cts.odb --log $(LANE_C0)/logs/cts.log \
	  --inputs $(LANE_C0)/scan.odb $(LANE_C0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/cts.tcl \
	    $(LANE_C0_SETUP) $(LANE_C0_CLOCK) \
	  -- $(OPENROAD) flow/common/cts.tcl
	cat $(LANE_C0)/reports/cts_slack.txt

fft_lane_c0.groute: fft_lane_c0.cts
	$(LANE_C0_ENV) $(STAGE) --name $@ --outputs $(LANE_C0)/groute.odb --log $(LANE_C0)/logs/groute.log \
	  --inputs $(LANE_C0)/cts.odb $(LANE_C0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/global_route.tcl $(LANE_C0_SETUP) $(LANE_C0_CLOCK) $(LANE_C0_ROUTING) \
	  -- $(OPENROAD) flow/common/global_route.tcl
	head -4 $(LANE_C0)/reports/groute_slack.txt

# Floorplan and scan targets of the placed lane
fft_lane_c0.check: fft_lane_c0.scan
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan_c0.py | tee $(LANE_C0)/reports/check_floorplan.txt

# What CI runs on the lane
fft_lane_c0.early: fft_lane_c0.scan
	signoff run signoff/fft_lane_c0.toml --early $(LANE_C0)/scan.odb
