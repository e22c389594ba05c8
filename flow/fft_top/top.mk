# fft_top stages, included by the root Makefile

TOP := build/fft_top
TOP_SDC ?= constraints/fft_top/flow.sdc
TOP_CONSTRAINTS = $(wildcard constraints/fft_top/*.sdc)
LANE_VIEWS ?= $(LANE)/views
TOP_ENV = BLOCK=fft_top FLOW_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS)
TOP_LANE_VIEWS = $(LANE_VIEWS)/fft_lane.lef $(addprefix $(LANE_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))

# The lane's views come from its own flow unless LANE_VIEWS points elsewhere.
TOP_LANE_TARGET = $(if $(filter $(LANE)/views,$(LANE_VIEWS)),fft_lane.views)

.PHONY: fft_top.synth fft_top.floorplan fft_top.place fft_top.check

fft_top.synth: $(TOP_LANE_TARGET)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) $(STAGE) --name $@ --outputs $(TOP)/synth.v --log $(TOP)/logs/synth.log \
	  --inputs @rtl/top/files.f $(LANE_VIEWS)/fft_lane_SS.lib flow/common/platform.tcl flow/common/synth.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/synth.tcl \
	  -- yosys -c flow/fft_top/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP)/synth.v | tee $(TOP)/reports/synth_cells.txt

fft_top.floorplan: fft_top.synth
	$(TOP_ENV) $(STAGE) --name $@ --outputs $(TOP)/floorplan.odb --log $(TOP)/logs/floorplan.log \
	  --inputs $(TOP)/synth.v $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(COMMON_TCL) flow/common/scan.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/floorplan.tcl flow/fft_top/pdn.tcl \
	  -- $(OPENROAD) flow/fft_top/floorplan.tcl

fft_top.place: fft_top.floorplan
	$(TOP_ENV) $(STAGE) --name $@ --outputs $(TOP)/place.odb $(TOP)/place.guide --log $(TOP)/logs/place.log \
	  --inputs $(TOP)/floorplan.odb $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(COMMON_TCL) \
	    flow/fft_top/setup.tcl flow/fft_top/place.tcl \
	  -- $(OPENROAD) flow/fft_top/place.tcl
	$(OPENROAD_PYTHON) flow/scripts/top_congestion.py $(TOP)/place.odb $(TOP)/place.guide | tee $(TOP)/reports/place_mouth.txt
	$(STAGE) --name fft_top.picture --outputs $(TOP)/reports/place.png --log $(TOP)/logs/picture.log \
	  --inputs $(TOP)/place.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP)/place.odb $(TOP)/reports/place.png

# Floorplan targets on the placed top
fft_top.check: fft_top.place
	$(OPENROAD_PYTHON) flow/scripts/top_check_floorplan.py $(TOP)/place.odb | tee $(TOP)/reports/check_floorplan.txt
