# fft_top stages, included by the root Makefile

TOP := build/fft_top
TOP_SDC ?= constraints/fft_top/flow.sdc
TOP_CONSTRAINTS = $(wildcard constraints/fft_top/*.sdc)
LANE_VIEWS ?= $(LANE)/views
TOP_ENV = BLOCK=fft_top FLOW_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_VIEWS)
TOP_LANE_VIEWS = $(LANE_VIEWS)/fft_lane.lef $(addprefix $(LANE_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))

# The stages from synthesis to detailed routing take the lane's clock-tree
# views (TOP_BUILD_VIEWS), so that the top starts before the lane is routed.
# The timing ECO, the final database and the GDS take the routed lane's views
# (LANE_VIEWS), and the ECO's repair answers for the difference.
TOP_LANE_CTS_VIEWS := $(TOP)/lane_cts_views
TOP_BUILD_VIEWS ?= $(TOP_LANE_CTS_VIEWS)
TOP_BUILD_ENV = BLOCK=fft_top FLOW_SDC=$(TOP_SDC) LANE_VIEWS=$(TOP_BUILD_VIEWS)
TOP_BUILD_LANE_VIEWS = $(TOP_BUILD_VIEWS)/fft_lane.lef $(addprefix $(TOP_BUILD_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))

# Each set of views comes from its own flow unless its variable points elsewhere.
TOP_LANE_SOURCE = $(if $(wildcard $(LANE)/final.odb),fft_lane.routed_views,fft_lane.views)
TOP_LANE_TARGET = $(if $(filter $(TOP_LANE_CTS_VIEWS),$(TOP_BUILD_VIEWS)),fft_top.lane_cts_views,$(if $(filter $(LANE)/views,$(TOP_BUILD_VIEWS)),$(TOP_LANE_SOURCE)))

.PHONY: fft_top.synth fft_top.floorplan fft_top.place fft_top.check

fft_top.synth: $(TOP_LANE_TARGET)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/synth.v --log $(TOP)/logs/synth.log \
	  --inputs @rtl/top/files.f $(TOP_BUILD_VIEWS)/fft_lane_SS.lib flow/common/platform.tcl flow/common/synth.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/synth.tcl \
	  -- yosys -c flow/fft_top/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP)/synth.v | tee $(TOP)/reports/synth_cells.txt

fft_top.floorplan: fft_top.synth
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/floorplan.odb --log $(TOP)/logs/floorplan.log \
	  --inputs $(TOP)/synth.v $(TOP_BUILD_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(COMMON_TCL) flow/common/scan.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/floorplan.tcl flow/fft_top/pdn.tcl flow/common/regfile_vias.tcl \
	  -- $(OPENROAD) flow/fft_top/floorplan.tcl

fft_top.place: fft_top.floorplan
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/place.odb $(TOP)/place.guide --log $(TOP)/logs/place.log \
	  --inputs $(TOP)/floorplan.odb $(TOP_BUILD_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(COMMON_TCL) \
	    flow/fft_top/setup.tcl flow/fft_top/place.tcl \
	  -- $(OPENROAD) flow/fft_top/place.tcl
	$(OPENROAD_PYTHON) flow/scripts/top_congestion.py $(TOP)/place.odb $(TOP)/place.guide | tee $(TOP)/reports/place_mouth.txt
	$(STAGE) --name fft_top.picture --outputs $(TOP)/reports/place.png --log $(TOP)/logs/picture.log \
	  --inputs $(TOP)/place.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP)/place.odb $(TOP)/reports/place.png

# Floorplan targets on the placed top
fft_top.check: fft_top.place
	$(OPENROAD_PYTHON) flow/scripts/top_check_floorplan.py $(TOP)/place.odb | tee $(TOP)/reports/check_floorplan.txt

# Placed top to GDS
TOP_ROUTE_THREADS := 10
.PHONY: fft_top.scan fft_top.cts fft_top.groute fft_top.route fft_top.timing_eco fft_top.supply_eco fft_top.setup_eco fft_top.hold_eco fft_top.slew_eco fft_top.final fft_top.gds fft_top.final_picture \
  fft_top.lane_cts_views $(addprefix fft_top.lane_cts_view.,$(CORNERS))

fft_top.scan: fft_top.place
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/scan.odb $(TOP)/reports/scan_chains.txt $(TOP)/reports/scan_summary.txt \
	  --log $(TOP)/logs/scan.log \
	  --inputs $(TOP)/place.odb $(TOP_BUILD_LANE_VIEWS) $(LANE)/reports/scan_summary.txt $(COMMON_TCL) \
	    flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/stitch.tcl \
	  -- $(OPENROAD) flow/fft_top/stitch.tcl
	cat $(TOP)/reports/scan_summary.txt

fft_top.cts: fft_top.scan
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/cts.odb --log $(TOP)/logs/cts.log \
	  --inputs $(TOP)/scan.odb $(TOP_BUILD_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) flow/common/platform.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/corners.tcl flow/fft_top/cts.tcl \
	  -- $(OPENROAD) flow/fft_top/cts.tcl
	cat $(TOP)/reports/cts_lanes.txt $(TOP)/reports/cts_slack.txt

TOP_SESSION = flow/common/platform.tcl flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/corners.tcl

fft_top.groute: fft_top.cts
	$(TOP_BUILD_ENV) $(STAGE) --name $@ --outputs $(TOP)/groute.odb --log $(TOP)/logs/groute.log \
	  --inputs $(TOP)/cts.odb $(TOP_BUILD_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) flow/fft_top/routing.tcl flow/fft_top/global_route.tcl \
	  -- $(OPENROAD) flow/fft_top/global_route.tcl
	head -4 $(TOP)/reports/global_route_slack.txt

# Detailed routing is the one step allowed more than four threads, and
# runs on cores of its own so that it does not slow the other flows.
TOP_ROUTE_CORES ?= 5-14

fft_top.route: fft_top.groute
	$(TOP_BUILD_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP)/route.odb --log $(TOP)/logs/route.log \
	  --inputs $(TOP)/groute.odb $(TOP_BUILD_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) flow/fft_top/route.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/route.tcl
	cat $(TOP)/reports/route_summary.txt

# The last hold and setup misses are repaired on the routed database, judged on its extracted parasitics.
fft_top.timing_eco: fft_top.route fft_lane.final
	$(TOP_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_top.route_spef --outputs $(TOP)/route.spef --log $(TOP)/logs/route_spef.log \
	  --inputs $(TOP)/route.odb $(TOP_LANE_VIEWS) $(TOP_SESSION) flow/common/extract.tcl \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP)/route_eco.odb --log $(TOP)/logs/timing_eco.log \
	  --inputs $(TOP)/route.odb $(TOP)/route.spef $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) \
	    flow/common/timing_eco.tcl flow/fft_top/routing.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/common/timing_eco.tcl
	head -4 $(TOP)/reports/route_eco_after.txt

# The register-file clock buffers move beside the core's straps, and two
# timing rounds repair what that and the first round moved.
fft_top.supply_eco: fft_top.timing_eco
	$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP)/supply_eco.odb $(TOP)/supply_eco.spef \
	  --log $(TOP)/logs/supply_eco.log \
	  --inputs $(TOP)/route_eco.odb $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) \
	    flow/fft_top/routing.tcl flow/fft_top/supply_eco.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/supply_eco.tcl

# Slew and setup at SS, then hold at FF in mode func, each in a session with
# its one corner (flow/fft_top/hold_eco.tcl says why the hold round has a
# script of its own).
fft_top.setup_eco: fft_top.supply_eco
	$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) CORNER=SS ECO_SOURCE=supply_eco ECO_OUTPUT=setup_eco $(STAGE) --name $@ \
	  --outputs $(TOP)/setup_eco.odb $(TOP)/setup_eco.spef --log $(TOP)/logs/setup_eco.log \
	  --inputs $(TOP)/supply_eco.odb $(TOP)/supply_eco.spef $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) \
	    flow/common/platform.tcl flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/routing.tcl flow/fft_top/corner_eco.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/corner_eco.tcl
	cat $(TOP)/reports/setup_eco_after.txt

fft_top.hold_eco: fft_top.setup_eco
	$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ECO_SOURCE=setup_eco ECO_OUTPUT=hold_eco $(STAGE) --name $@ \
	  --outputs $(TOP)/hold_eco.odb $(TOP)/hold_eco.spef --log $(TOP)/logs/hold_eco.log \
	  --inputs $(TOP)/setup_eco.odb $(TOP)/setup_eco.spef $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) \
	    flow/common/platform.tcl flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/routing.tcl flow/fft_top/hold_eco.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/hold_eco.tcl
	cat $(TOP)/reports/hold_eco_after.txt

# Drivers over the slew limit on the extracted parasitics, sized up at SS,
# and the last setup repair there.
fft_top.slew_eco: fft_top.hold_eco
	$(TOP_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ECO_SOURCE=hold_eco ECO_OUTPUT=slew_eco $(STAGE) --name $@ \
	  --outputs $(TOP)/slew_eco.odb $(TOP)/slew_eco.spef --log $(TOP)/logs/slew_eco.log \
	  --inputs $(TOP)/hold_eco.odb $(TOP)/hold_eco.spef $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) \
	    flow/common/platform.tcl flow/fft_top/setup.tcl flow/fft_top/clock.tcl flow/fft_top/routing.tcl flow/fft_top/slew_eco.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/slew_eco.tcl
	cat $(TOP)/reports/slew_eco_after.txt

# The final database comes from the slew round. TOP_FINAL_SOURCE takes an
# earlier stage's database instead (route, route_eco).
TOP_FINAL_SOURCE ?= slew_eco
TOP_STAGE_OF_route := fft_top.route
TOP_STAGE_OF_route_eco := fft_top.timing_eco
TOP_STAGE_OF_hold_eco := fft_top.hold_eco
TOP_STAGE_OF_slew_eco := fft_top.slew_eco
TOP_FINAL_STAGE = $(TOP_STAGE_OF_$(TOP_FINAL_SOURCE))

fft_top.final: $(TOP_FINAL_STAGE)
	$(TOP_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(STAGE) --name $@ \
	  --outputs $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(addprefix $(TOP)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(TOP)/logs/final.log \
	  --inputs $(TOP)/$(TOP_FINAL_SOURCE).odb $(TOP_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) flow/fft_top/final.tcl \
	  -- $(OPENROAD) flow/fft_top/final.tcl
	head -4 $(TOP)/reports/final_slack.txt
	$(MAKE) fft_top.gds fft_top.final_picture

# The register files have no layout in the kit. The lane's cell stays empty
# too until the lane has its own GDS.
TOP_LANE_GDS = $(wildcard $(LANE)/final.gds)
TOP_GDS_FILES = $(LANE_GDS_FILES) $(TOP_LANE_GDS)
TOP_GDS_EMPTY = fake.*$(if $(TOP_LANE_GDS),,|fft_lane)
TOP_LEF_FILES = $(LANE_LEF_FILES) $(LANE_VIEWS)/fft_lane.lef

fft_top.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(TOP_LEF_FILES)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' $(STAGE) --name $@ --outputs $(TOP)/final.gds --log $(TOP)/logs/gds.log \
	  --inputs $(TOP)/final.def $(TOP)/klayout.lyt $(TOP_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_top -rd in_def=$(TOP)/final.def -rd in_files="$(TOP_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(TOP)/final.gds -rd tech_file=$(TOP)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py
	grep -h "ignored\|ERROR" $(TOP)/logs/gds.log || true

fft_top.final_picture:
	$(STAGE) --name $@ --outputs $(TOP)/reports/final.png --log $(TOP)/logs/final_picture.log \
	  --inputs $(TOP)/final.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP)/final.odb $(TOP)/reports/final.png

# Lane views from the lane's clock tree. The stages up to detailed routing
# take these, so that the top starts once the lane has its tree. Their
# abstract is the routed lane's, since it depends on the outline and pins
# alone.
$(addprefix fft_top.lane_cts_view.,$(CORNERS)): fft_top.lane_cts_view.%: fft_lane.cts
	@mkdir -p $(TOP_LANE_CTS_VIEWS)
	$(LANE_ENV) CORNER=$* LANE_CTS_VIEWS=$(TOP_LANE_CTS_VIEWS) $(STAGE) --name $@ --log $(TOP)/logs/lane_cts_view_$*.log \
	  --outputs $(TOP_LANE_CTS_VIEWS)/fft_lane_$*.lib $(if $(filter SS,$*),$(TOP_LANE_CTS_VIEWS)/fft_lane.lef) \
	  --inputs $(LANE)/cts.odb $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/fft_lane/setup.tcl flow/fft_top/lane_cts_views.tcl \
	    flow/common/abstract.tcl flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/fft_top/lane_cts_views.tcl

fft_top.lane_cts_views: $(addprefix fft_top.lane_cts_view.,$(CORNERS))
