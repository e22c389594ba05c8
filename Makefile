# Norbergite-FFT build: flow stages of each block, checks and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
export FLOW_HOME ?= /opt/orfs/flow

STAGE := python3 flow/scripts/stage.py
OPENROAD := openroad -threads 4 -no_init -exit
OPENROAD_PYTHON := openroad -python -exit
COMMON_TCL := flow/common/platform.tcl flow/common/load.tcl

# fft_lane
LANE := build/fft_lane
LANE_SDC ?= constraints/fft_lane/flow.sdc
LANE_VIEW_SDC ?= constraints/fft_lane/views.sdc
LANE_CONSTRAINTS = $(wildcard constraints/fft_lane/*.sdc)
LANE_ENV = BLOCK=fft_lane FLOW_SDC=$(LANE_SDC) VIEW_SDC=$(LANE_VIEW_SDC)
CORNERS := SS TT FF

.PHONY: fft_lane.synth fft_lane.floorplan fft_lane.place fft_lane.views ci-flow $(addprefix fft_lane.view.,$(CORNERS))

fft_lane.synth:
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/synth.v --log $(LANE)/logs/synth.log \
	  --inputs @rtl/lane/files.f flow/common/platform.tcl flow/common/synth.tcl flow/fft_lane/setup.tcl \
	  -- yosys -c flow/common/synth.tcl
	python3 flow/scripts/cell_count.py $(LANE)/synth.v | tee $(LANE)/reports/synth_cells.txt

fft_lane.floorplan: fft_lane.synth
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/floorplan.odb --log $(LANE)/logs/floorplan.log \
	  --inputs $(LANE)/synth.v $(LANE_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/pdn.tcl flow/common/regfile_vias.tcl flow/common/scan.tcl \
	    flow/fft_lane/setup.tcl flow/fft_lane/floorplan.tcl \
	  -- $(OPENROAD) flow/fft_lane/floorplan.tcl

fft_lane.place: fft_lane.floorplan
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/place.odb $(LANE)/place.v --log $(LANE)/logs/place.log \
	  --inputs $(LANE)/floorplan.odb $(LANE_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/place.tcl flow/fft_lane/setup.tcl \
	  -- $(OPENROAD) flow/common/place.tcl
	python3 flow/scripts/cell_count.py $(LANE)/place.v | tee $(LANE)/reports/place_cells.txt
	$(STAGE) --name fft_lane.picture --outputs $(LANE)/reports/place.png --log $(LANE)/logs/picture.log \
	  --inputs $(LANE)/place.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE)/place.odb $(LANE)/reports/place.png

$(addprefix fft_lane.view.,$(CORNERS)): fft_lane.view.%: fft_lane.place
	@mkdir -p $(LANE)/views
	$(LANE_ENV) CORNER=$* $(STAGE) --name $@ --log $(LANE)/logs/views_$*.log \
	  --outputs $(LANE)/views/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE)/views/fft_lane.lef) \
	  --inputs $(LANE)/place.odb $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/views.tcl flow/common/abstract.tcl flow/fft_lane/setup.tcl flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/common/views.tcl

fft_lane.views: $(addprefix fft_lane.view.,$(CORNERS))

# Lane through placement, with the gates that CI holds it to
ci-flow: fft_lane.place
	$(LANE_ENV) $(OPENROAD) flow/common/check_place.tcl 2>&1 | tee $(LANE)/logs/check_place.log

-include flow/fft_top/top.mk
-include flow/ci.mk
-include flow/stages.mk
-include tests/checks.mk
-include flow/signoff.mk
-include eco/eco.mk
-include flow/c0.mk
