# fft_lane revision D0 from synthesis to global route

LANE_D0 := build/fft_lane_d0
LANE_D0_SDC ?= constraints/fft_lane/flow.sdc
LANE_D0_ENV = BLOCK=fft_lane_d0 FLOW_SDC=$(LANE_D0_SDC)
LANE_D0_SETUP := flow/fft_lane/setup.tcl flow/fft_lane_c0/setup.tcl flow/fft_lane_d0/setup.tcl
LANE_D0_CLOCK := flow/fft_lane/clock.tcl flow/fft_lane_d0/clock.tcl
LANE_D0_ROUTING := flow/fft_lane/routing.tcl flow/fft_lane_d0/routing.tcl

.PHONY: fft_lane_d0.synth fft_lane_d0.floorplan fft_lane_d0.place fft_lane_d0.scan fft_lane_d0.cts fft_lane_d0.groute \
  fft_lane_d0.check fft_lane_d0.early

# D0_LEVERS may name another set of the synthesis levers, for the synthesis record. The polarity
# lever stores most registers inverted, and sign-off's proof against the RTL then finds their next
# states inverted (3,619 of 4,025 registers), so D0 is built without it.
D0_LEVERS ?= adder target
D0_SYNTH_INPUTS = flow/common/platform.tcl flow/d0/synth.tcl flow/d0/abc_target.script

fft_lane_d0.synth: c0-rtl
	@mkdir -p $(LANE_D0)/logs $(LANE_D0)/reports
	TMPDIR=/tmp $(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/synth.v --log $(LANE_D0)/logs/synth.log \
	  --inputs @$(C0_RTL)/lane/files.f $(D0_SYNTH_INPUTS) $(LANE_D0_SETUP) \
	  -- env D0_LEVERS="$(D0_LEVERS)" yosys -c flow/d0/synth.tcl
	python3 flow/scripts/cell_count.py $(LANE_D0)/synth.v | tee $(LANE_D0)/reports/synth_cells.txt

fft_lane_d0.floorplan: fft_lane_d0.synth
	$(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/floorplan.odb --log $(LANE_D0)/logs/floorplan.log \
	  --inputs $(LANE_D0)/synth.v $(LANE_D0_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/pdn.tcl flow/common/regfile_vias.tcl \
	    flow/common/scan.tcl $(LANE_D0_SETUP) flow/fft_lane/floorplan.tcl \
	  -- $(OPENROAD) flow/fft_lane/floorplan.tcl

fft_lane_d0.place: fft_lane_d0.floorplan
	$(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/place.odb $(LANE_D0)/place.v --log $(LANE_D0)/logs/place.log \
	  --inputs $(LANE_D0)/floorplan.odb $(LANE_D0_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/place.tcl \
	    flow/common/place_repeatable.tcl $(LANE_D0_SETUP) \
	  -- env PLACE_SCRIPT=flow/common/place.tcl $(OPENROAD) flow/common/place_repeatable.tcl
	python3 flow/scripts/cell_count.py $(LANE_D0)/place.v | tee $(LANE_D0)/reports/place_cells.txt
	$(STAGE) --name fft_lane_d0.picture --outputs $(LANE_D0)/reports/place.png --log $(LANE_D0)/logs/picture.log \
	  --inputs $(LANE_D0)/place.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE_D0)/place.odb $(LANE_D0)/reports/place.png

fft_lane_d0.scan: fft_lane_d0.place
	$(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/scan.odb $(LANE_D0)/reports/scan_chains.txt \
	  $(LANE_D0)/reports/scan_summary.txt --log $(LANE_D0)/logs/scan.log \
	  --inputs $(LANE_D0)/place.odb $(COMMON_TCL) flow/common/stitch.tcl $(LANE_D0_SETUP) \
	  -- $(OPENROAD) flow/common/stitch.tcl
	cat $(LANE_D0)/reports/scan_summary.txt

fft_lane_d0.cts: fft_lane_d0.scan
	$(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/cts.odb --log $(LANE_D0)/logs/cts.log \
	  --inputs $(LANE_D0)/scan.odb $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/cts.tcl \
	    $(LANE_D0_SETUP) $(LANE_D0_CLOCK) \
	  -- $(OPENROAD) flow/common/cts.tcl
	cat $(LANE_D0)/reports/cts_slack.txt

fft_lane_d0.groute: fft_lane_d0.cts
	$(LANE_D0_ENV) $(STAGE) --name $@ --outputs $(LANE_D0)/groute.odb --log $(LANE_D0)/logs/groute.log \
	  --inputs $(LANE_D0)/cts.odb $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/global_route.tcl $(LANE_D0_SETUP) $(LANE_D0_CLOCK) $(LANE_D0_ROUTING) \
	  -- $(OPENROAD) flow/common/global_route.tcl
	head -4 $(LANE_D0)/reports/groute_slack.txt

# Floorplan and scan targets of the placed lane
fft_lane_d0.check: fft_lane_d0.scan
	$(OPENROAD_PYTHON) flow/d0/lane_check_floorplan.py | tee $(LANE_D0)/reports/check_floorplan.txt

# What CI runs on the lane
fft_lane_d0.early: fft_lane_d0.scan
	signoff run signoff/fft_lane_d0.toml --out build/signoff/fft_lane_d0_early --early $(LANE_D0)/scan.odb


# Views of the scan-stitched lane, for CI's top synthesis and early sign-off run
LANE_D0_SCAN_VIEWS := $(LANE_D0)/scan_views

.PHONY: fft_lane_d0.scan_views $(addprefix fft_lane_d0.scan_view.,$(CORNERS))

$(addprefix fft_lane_d0.scan_view.,$(CORNERS)): fft_lane_d0.scan_view.%: fft_lane_d0.scan
	$(LANE_D0_ENV) VIEW_SDC=$(LANE_VIEW_SDC) CORNER=$* VIEW_SOURCE=scan VIEW_DIR=$(LANE_D0_SCAN_VIEWS) $(STAGE) --name $@ \
	  --log $(LANE_D0)/logs/scan_view_$*.log \
	  --outputs $(LANE_D0_SCAN_VIEWS)/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE_D0_SCAN_VIEWS)/fft_lane.lef) \
	  --inputs $(LANE_D0)/scan.odb $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/fft_lane_d0/views.tcl \
	    flow/common/abstract.tcl $(LANE_D0_SETUP) flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/fft_lane_d0/views.tcl

fft_lane_d0.scan_views: $(addprefix fft_lane_d0.scan_view.,$(CORNERS))
