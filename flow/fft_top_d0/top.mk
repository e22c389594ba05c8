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

fft_top_d0.synth: d0-rtl $(TOP_D0_VIEW_STAGE)
	@mkdir -p $(TOP_D0)/logs $(TOP_D0)/reports
	TMPDIR=/tmp $(TOP_D0_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/synth.v --log $(TOP_D0)/logs/synth.log \
	  --inputs @$(D0_RTL)/top/files.f $(TOP_D0_VIEWS)/fft_lane_SS.lib $(D0_SYNTH_INPUTS) $(TOP_D0_SETUP) flow/fft_top_d0/synth.tcl \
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

# Globally routed top to GDS
# Detailed routing is the one step allowed more than four threads. Its result depends on the thread
# count, so the count and the cores are fixed here, beside the lane's.
TOP_D0_ROUTE_THREADS := 7
TOP_D0_ROUTE_CORES ?= 8-14
TOP_D0_ROUTE_RUN = taskset -c $(TOP_D0_ROUTE_CORES) openroad -threads $(TOP_D0_ROUTE_THREADS) -no_init -exit
TOP_D0_SESSION = flow/common/platform.tcl $(TOP_D0_SETUP) $(TOP_D0_CLOCK) flow/fft_top_d0/corners.tcl

.PHONY: fft_top_d0.route fft_top_d0.timing_eco fft_top_d0.supply_eco fft_top_d0.setup_eco fft_top_d0.slew_eco fft_top_d0.hold_eco fft_top_d0.final \
  fft_top_d0.gds fft_top_d0.final_picture

fft_top_d0.route: fft_top_d0.groute
	$(TOP_D0_ENV) ROUTE_THREADS=$(TOP_D0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP_D0)/route.odb --log $(TOP_D0)/logs/route.log \
	  --inputs $(TOP_D0)/groute.odb $(TOP_D0_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) $(TOP_D0_SESSION) flow/fft_top_d0/route.tcl \
	  -- $(TOP_D0_ROUTE_RUN) flow/fft_top_d0/route.tcl
	cat $(TOP_D0)/reports/route_summary.txt

# The rounds on the routed database take the routed D0 lane's views.
TOP_D0_FINAL_VIEWS ?= $(TOP_D0_LANE)/views
TOP_D0_FINAL_VIEW_FILES = $(TOP_D0_FINAL_VIEWS)/fft_lane.lef $(addprefix $(TOP_D0_FINAL_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))
TOP_D0_FINAL_ENV = BLOCK=fft_top_d0 FLOW_SDC=$(TOP_D0_SDC) LANE_VIEWS=$(TOP_D0_FINAL_VIEWS) ROUTE_THREADS=$(TOP_D0_ROUTE_THREADS)
TOP_D0_FINAL_LANE_STAGE ?= fft_lane_d0.final

# First round at both corners: register-file clock buffers, port buffers, hold and setup
fft_top_d0.timing_eco: fft_top_d0.route $(TOP_D0_FINAL_LANE_STAGE)
	$(TOP_D0_FINAL_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_top_d0.route_spef --outputs $(TOP_D0)/route.spef \
	  --log $(TOP_D0)/logs/route_spef.log \
	  --inputs $(TOP_D0)/route.odb $(TOP_D0_FINAL_VIEW_FILES) $(TOP_D0_SESSION) flow/common/extract.tcl \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(TOP_D0_FINAL_ENV) $(STAGE) --name $@ --outputs $(TOP_D0)/route_eco.odb --log $(TOP_D0)/logs/timing_eco.log \
	  --inputs $(TOP_D0)/route.odb $(TOP_D0)/route.spef $(TOP_D0_FINAL_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) \
	    $(TOP_D0_SESSION) flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/fft_top_d0/routing.tcl \
	    flow/common/timing_eco_c0.tcl flow/common/route_access.tcl \
	  -- $(TOP_D0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(TOP_D0)/reports/route_eco_after.txt

# The register-file clock buffers that the first round placed away from the core's straps move beside
# them, and their nets are routed again.
fft_top_d0.supply_eco: fft_top_d0.timing_eco
	$(TOP_D0_FINAL_ENV) ECO_SOURCE=route_eco ECO_OUTPUT=supply_eco $(STAGE) --name $@ \
	  --outputs $(TOP_D0)/supply_eco.odb $(TOP_D0)/supply_eco.spef --log $(TOP_D0)/logs/supply_eco.log \
	  --inputs $(TOP_D0)/route_eco.odb $(TOP_D0_FINAL_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) $(TOP_D0_SESSION) \
	    flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/fft_top_d0/routing.tcl flow/common/route_access.tcl \
	    flow/d0/supply_eco.tcl \
	  -- $(TOP_D0_ROUTE_RUN) flow/d0/supply_eco.tcl
	grep "^supply_eco:" $(TOP_D0)/logs/supply_eco.log
	head -4 $(TOP_D0)/reports/supply_eco_after.txt

# Setup and slew at SS, then hold at FF, each in a session with its one corner. After the supply
# round sign-off read 14 drivers over the slew limit at SS (place2636 at 406 ps against 320), so the
# final database comes from the SS rounds.
TOP_D0_CORNER_INPUTS = $(TOP_D0_FINAL_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) flow/common/platform.tcl \
  $(TOP_D0_SETUP) $(TOP_D0_CLOCK) flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/fft_top_d0/routing.tcl \
  flow/common/route_access.tcl flow/fft_top_d0/corner_eco.tcl

fft_top_d0.setup_eco: fft_top_d0.supply_eco
	$(TOP_D0_FINAL_ENV) CORNER=SS ECO_SOURCE=supply_eco ECO_OUTPUT=setup_eco $(STAGE) --name $@ \
	  --outputs $(TOP_D0)/setup_eco.odb $(TOP_D0)/setup_eco.spef --log $(TOP_D0)/logs/setup_eco.log \
	  --inputs $(TOP_D0)/supply_eco.odb $(TOP_D0)/supply_eco.spef $(TOP_D0_CORNER_INPUTS) \
	  -- $(TOP_D0_ROUTE_RUN) flow/fft_top_d0/corner_eco.tcl
	cat $(TOP_D0)/reports/setup_eco_after.txt

# The SS round's new buffers, judged on estimated wires, left three drivers over the slew limit once
# routed (place2660 at 361 ps against 320 at sign-off), so a last round at SS sizes up the driver of
# every pin over 290 ps and repairs setup again, as C0's slew round does.
fft_top_d0.slew_eco: fft_top_d0.setup_eco
	$(TOP_D0_FINAL_ENV) CORNER=SS ECO_SOURCE=setup_eco ECO_OUTPUT=slew_eco $(STAGE) --name $@ \
	  --outputs $(TOP_D0)/slew_eco.odb $(TOP_D0)/slew_eco.spef --log $(TOP_D0)/logs/slew_eco.log \
	  --inputs $(TOP_D0)/setup_eco.odb $(TOP_D0)/setup_eco.spef $(TOP_D0_CORNER_INPUTS) flow/fft_top_d0/slew_eco.tcl \
	  -- $(TOP_D0_ROUTE_RUN) flow/fft_top_d0/slew_eco.tcl
	cat $(TOP_D0)/reports/slew_eco_after.txt

fft_top_d0.hold_eco: fft_top_d0.setup_eco
	$(TOP_D0_FINAL_ENV) CORNER=FF ECO_SOURCE=setup_eco ECO_OUTPUT=hold_eco $(STAGE) --name $@ \
	  --outputs $(TOP_D0)/hold_eco.odb $(TOP_D0)/hold_eco.spef --log $(TOP_D0)/logs/hold_eco.log \
	  --inputs $(TOP_D0)/setup_eco.odb $(TOP_D0)/setup_eco.spef $(TOP_D0_CORNER_INPUTS) \
	  -- $(TOP_D0_ROUTE_RUN) flow/fft_top_d0/corner_eco.tcl
	cat $(TOP_D0)/reports/hold_eco_after.txt

# TOP_D0_FINAL_SOURCE names the round whose database becomes the final one.
TOP_D0_FINAL_SOURCE ?= slew_eco
TOP_D0_STAGE_OF_route := fft_top_d0.route
TOP_D0_STAGE_OF_route_eco := fft_top_d0.timing_eco
TOP_D0_STAGE_OF_supply_eco := fft_top_d0.supply_eco
TOP_D0_STAGE_OF_setup_eco := fft_top_d0.setup_eco
TOP_D0_STAGE_OF_slew_eco := fft_top_d0.slew_eco
TOP_D0_STAGE_OF_hold_eco := fft_top_d0.hold_eco

fft_top_d0.final: $(TOP_D0_STAGE_OF_$(TOP_D0_FINAL_SOURCE)) $(TOP_D0_FINAL_LANE_STAGE)
	$(TOP_D0_FINAL_ENV) FINAL_SOURCE=$(TOP_D0_FINAL_SOURCE) $(STAGE) --name $@ \
	  --outputs $(TOP_D0)/final.odb $(TOP_D0)/final.def $(TOP_D0)/final.v $(addprefix $(TOP_D0)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(TOP_D0)/logs/final.log \
	  --inputs $(TOP_D0)/$(TOP_D0_FINAL_SOURCE).odb $(TOP_D0_FINAL_VIEW_FILES) $(TOP_D0_SDC) $(TOP_D0_CONSTRAINTS) $(TOP_D0_SESSION) \
	    flow/fft_top_d0/final.tcl \
	  -- $(OPENROAD) flow/fft_top_d0/final.tcl
	head -4 $(TOP_D0)/reports/final_slack.txt
	$(MAKE) fft_top_d0.gds fft_top_d0.final_picture

# The register files have no layout in the kit, so their cells stay empty in the stream.
TOP_D0_GDS_FILES = $(LANE_GDS_FILES) $(TOP_D0_LANE)/final.gds
TOP_D0_LEF_FILES = $(LANE_LEF_FILES) $(TOP_D0_FINAL_VIEWS)/fft_lane.lef

fft_top_d0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_D0)/klayout.lyt --reference-dir $(TOP_D0) --lef-files $(TOP_D0_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(TOP_D0)/final.gds --log $(TOP_D0)/logs/gds.log \
	  --inputs $(TOP_D0)/final.def $(TOP_D0)/klayout.lyt $(TOP_D0_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_top -rd in_def=$(TOP_D0)/final.def -rd in_files="$(TOP_D0_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(TOP_D0)/final.gds -rd tech_file=$(TOP_D0)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py
	grep -h "ignored\|ERROR" $(TOP_D0)/logs/gds.log || true

fft_top_d0.final_picture:
	$(STAGE) --name $@ --outputs $(TOP_D0)/reports/final.png --log $(TOP_D0)/logs/final_picture.log \
	  --inputs $(TOP_D0)/final.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP_D0)/final.odb $(TOP_D0)/reports/final.png
