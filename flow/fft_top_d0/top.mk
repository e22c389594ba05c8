# fft_top revision D0 from synthesis to global route, included from flow/d0.mk

TOP_D0 := build/fft_top_d0
TOP_D0_LANE := build/fft_lane_d0
TOP_D0_SDC ?= constraints/fft_top/flow.sdc
TOP_D0_CONSTRAINTS = $(wildcard constraints/fft_top/*.sdc)
TOP_D0_SETUP = flow/fft_top/setup.tcl flow/fft_top_c0/setup.tcl flow/fft_top_d0/setup.tcl
TOP_D0_CLOCK = flow/fft_top/clock.tcl flow/fft_top_c0/clock.tcl flow/fft_top_d0/clock.tcl

# The stages up to global routing take the views of the D0 lane's clock tree.
# TOP_D0_LANE_STAGE may be emptied to build them from a cts.odb that is
# already there, without asking the lane's flow to run.
TOP_D0_VIEWS ?= $(TOP_D0)/lane_cts_views
TOP_D0_LANE_STAGE ?= fft_lane_d0.cts
TOP_D0_VIEW_FILES = $(TOP_D0_VIEWS)/fft_lane.lef $(addprefix $(TOP_D0_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))
TOP_D0_ENV = BLOCK=fft_top_d0 FLOW_SDC=$(TOP_D0_SDC) LANE_VIEWS=$(TOP_D0_VIEWS)
TOP_D0_LANE_ENV = BLOCK=fft_lane_d0 FLOW_SDC=$(LANE_SDC) VIEW_SDC=$(LANE_VIEW_SDC)

.PHONY: fft_top_d0.lane_cts_views $(addprefix fft_top_d0.lane_cts_view.,$(CORNERS)) \
  fft_top_d0.synth fft_top_d0.floorplan fft_top_d0.place fft_top_d0.check fft_top_d0.scan fft_top_d0.cts fft_top_d0.groute \
  fft_top_d0.early

# Cell libraries with each input at the low end of its capacitance range, for the early view at FF,
# where the top's hold binds
TOP_D0_EARLY_LIBERTY := $(TOP_D0)/early_liberty
TOP_D0_FF_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_FF_nldm_211120.lib.gz INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
  OA_$(vt)VT_FF_nldm_211120.lib.gz SEQ_$(vt)VT_FF_nldm_220123.lib SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: fft_top_d0.early_liberty

fft_top_d0.early_liberty:
	@mkdir -p $(TOP_D0)/logs
	$(STAGE) --name $@ --outputs $(TOP_D0_EARLY_LIBERTY)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib --log $(TOP_D0)/logs/early_liberty.log \
	  --inputs flow/d0/early_liberty.py $(TOP_D0_FF_LIBERTY) \
	  -- python3 flow/d0/early_liberty.py --out $(TOP_D0_EARLY_LIBERTY) $(TOP_D0_FF_LIBERTY)

# Lane views from the D0 lane's clock tree, one corner a session
$(addprefix fft_top_d0.lane_cts_view.,$(CORNERS)): fft_top_d0.lane_cts_view.%: $(TOP_D0_LANE_STAGE) fft_top_d0.early_liberty
	@mkdir -p $(TOP_D0_VIEWS) $(TOP_D0)/logs
	$(TOP_D0_LANE_ENV) CORNER=$* LANE_CTS_VIEWS=$(TOP_D0_VIEWS) EARLY_LIBERTY=$(if $(filter FF,$*),$(TOP_D0_EARLY_LIBERTY)) $(STAGE) --name $@ \
	  --log $(TOP_D0)/logs/lane_cts_view_$*.log \
	  --outputs $(TOP_D0_VIEWS)/fft_lane_$*.lib $(if $(filter SS,$*),$(TOP_D0_VIEWS)/fft_lane.lef) \
	  --inputs $(TOP_D0_LANE)/cts.odb $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/fft_lane/setup.tcl flow/fft_lane_c0/setup.tcl flow/fft_lane_d0/setup.tcl $(LANE_D0_CLOCK) flow/fft_top_d0/lane_views.tcl \
	    flow/common/abstract.tcl flow/fft_lane/abstract.tcl $(if $(filter FF,$*),$(TOP_D0_EARLY_LIBERTY)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib) \
	  -- $(OPENROAD) flow/fft_top_d0/lane_views.tcl

fft_top_d0.lane_cts_views: $(addprefix fft_top_d0.lane_cts_view.,$(CORNERS))

# CI synthesizes the top against the scan-stitched lane's views (TOP_D0_VIEW_STAGE), since the
# synthesis reads only the lane's pins.
TOP_D0_VIEW_STAGE ?= fft_top_d0.lane_cts_views

fft_top_d0.synth: c0-rtl $(TOP_D0_VIEW_STAGE)
	@mkdir -p $(TOP_D0)/logs $(TOP_D0)/reports
	TMPDIR=/tmp $(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/synth.v --log $(TOP_D0)/logs/synth.log \
	  --inputs @$(C0_RTL)/top/files.f $(TOP_D0_VIEWS)/fft_lane_SS.lib $(D0_SYNTH_INPUTS) $(TOP_D0_SETUP) flow/fft_top_d0/synth.tcl \
	  -- env D0_LEVERS="$(D0_LEVERS)" yosys -c flow/fft_top_d0/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP_D0)/synth.v | tee $(TOP_D0)/reports/synth_cells.txt

# The floorplan fails here, before placement, when a target of the short leg,
# the mouth or the bank columns' supply is missed.
fft_top_d0.floorplan: fft_top_d0.synth
	$(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/floorplan.odb --log $(TOP_D0)/logs/floorplan.log \
	  --inputs $(TOP_D0)/synth.v $(TOP_D0_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) $(COMMON_TCL) flow/common/scan.tcl \
	    $(TOP_D0_SETUP) flow/fft_top_c0/floorplan.tcl flow/fft_top/pdn.tcl flow/common/regfile_vias.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/floorplan.tcl
	grep "^floorplan:" $(TOP_D0)/logs/floorplan.log
	$(OPENROAD_PYTHON) flow/d0/top_check_floorplan.py $(TOP_D0)/floorplan.odb | tee $(TOP_D0)/reports/check_floorplan_floorplan.txt

fft_top_d0.place: fft_top_d0.floorplan
	$(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/place.odb $(TOP_D0)/place.guide --log $(TOP_D0)/logs/place.log \
	  --inputs $(TOP_D0)/floorplan.odb $(TOP_D0_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) $(COMMON_TCL) \
	    $(TOP_D0_SETUP) flow/fft_top/place.tcl flow/common/place_repeatable.tcl \
	  -- env PLACE_SCRIPT=flow/fft_top/place.tcl $(OPENROAD) flow/common/place_repeatable.tcl
	$(OPENROAD_PYTHON) flow/scripts/top_congestion.py $(TOP_D0)/place.odb $(TOP_D0)/place.guide | tee $(TOP_D0)/reports/place_mouth.txt
	$(STAGE) --name fft_top_d0.picture --outputs $(TOP_D0)/reports/place.png --log $(TOP_D0)/logs/picture.log \
	  --inputs $(TOP_D0)/place.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP_D0)/place.odb $(TOP_D0)/reports/place.png

# Floorplan targets on the placed top
fft_top_d0.check: fft_top_d0.place
	$(OPENROAD_PYTHON) flow/d0/top_check_floorplan.py $(TOP_D0)/place.odb | tee $(TOP_D0)/reports/check_floorplan.txt

fft_top_d0.scan: fft_top_d0.place
	$(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/scan.odb $(TOP_D0)/reports/scan_chains.txt $(TOP_D0)/reports/scan_summary.txt \
	  --log $(TOP_D0)/logs/scan.log \
	  --inputs $(TOP_D0)/place.odb $(TOP_D0_VIEW_FILES) $(TOP_D0_LANE)/reports/scan_summary.txt $(COMMON_TCL) \
	    $(TOP_D0_SETUP) $(TOP_D0_CLOCK) flow/fft_top_c0/stitch.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/stitch.tcl
	cat $(TOP_D0)/reports/scan_summary.txt

fft_top_d0.cts: fft_top_d0.scan
	$(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/cts.odb --log $(TOP_D0)/logs/cts.log \
	  --inputs $(TOP_D0)/scan.odb $(TOP_D0_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) flow/common/platform.tcl \
	    $(TOP_D0_SETUP) $(TOP_D0_CLOCK) flow/fft_top_d0/corners.tcl flow/fft_top_d0/cts.tcl \
	  -- $(OPENROAD) flow/fft_top_d0/cts.tcl
	cat $(TOP_D0)/reports/cts_lanes.txt $(TOP_D0)/reports/cts_slack.txt

fft_top_d0.groute: fft_top_d0.cts
	$(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/groute.odb $(TOP_D0)/groute.guide --log $(TOP_D0)/logs/groute.log \
	  --inputs $(TOP_D0)/cts.odb $(TOP_D0_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) flow/common/platform.tcl \
	    $(TOP_D0_SETUP) $(TOP_D0_CLOCK) flow/fft_top/routing.tcl flow/fft_top_d0/routing.tcl flow/fft_top_d0/corners.tcl \
	    flow/fft_top_d0/global_route.tcl flow/fft_top_c0/clock_first_route.tcl \
	  -- $(OPENROAD) flow/fft_top_d0/global_route.tcl
	head -4 $(TOP_D0)/reports/global_route_slack.txt

# Early sign-off run on the scan-stitched top
fft_top_d0.early: fft_top_d0.scan
	signoff run signoff/fft_top_d0.toml --out build/signoff/fft_top_d0_early --early $(TOP_D0)/scan.odb -D lane_views=$(TOP_D0_VIEWS)
