# fft_top revision C0 stages, included from flow/c0.mk

TOP_C0 := build/fft_top_c0
TOP_C0_LANE := build/fft_lane_c0
TOP_C0_SDC ?= constraints/fft_top/flow.sdc
TOP_C0_CONSTRAINTS = $(wildcard constraints/fft_top/*.sdc)
TOP_C0_SETUP = flow/fft_top/setup.tcl flow/fft_top_c0/setup.tcl
TOP_C0_CLOCK = flow/fft_top/clock.tcl flow/fft_top_c0/clock.tcl

# The stages up to global routing take the views of the C0 lane's clock tree.
# TOP_C0_LANE_STAGE may be emptied to build them from a cts.odb that is
# already there, without asking the lane's flow to run.
TOP_C0_VIEWS ?= $(TOP_C0)/lane_cts_views
TOP_C0_LANE_STAGE ?= fft_lane_c0.cts
TOP_C0_VIEW_FILES = $(TOP_C0_VIEWS)/fft_lane.lef $(addprefix $(TOP_C0_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))
TOP_C0_ENV = BLOCK=fft_top_c0 FLOW_SDC=$(TOP_C0_SDC) LANE_VIEWS=$(TOP_C0_VIEWS)
TOP_C0_LANE_ENV = BLOCK=fft_lane_c0 FLOW_SDC=$(LANE_SDC) VIEW_SDC=$(LANE_VIEW_SDC)

.PHONY: fft_top_c0.lane_cts_views $(addprefix fft_top_c0.lane_cts_view.,$(CORNERS)) \
  fft_top_c0.synth fft_top_c0.floorplan fft_top_c0.place fft_top_c0.check fft_top_c0.scan fft_top_c0.cts fft_top_c0.groute \
  check-lane-crossing-c0

# Lane views from the C0 lane's clock tree, one corner a session
$(addprefix fft_top_c0.lane_cts_view.,$(CORNERS)): fft_top_c0.lane_cts_view.%: $(TOP_C0_LANE_STAGE)
	@mkdir -p $(TOP_C0_VIEWS) $(TOP_C0)/logs
	$(TOP_C0_LANE_ENV) CORNER=$* LANE_CTS_VIEWS=$(TOP_C0_VIEWS) $(STAGE) --name $@ --log $(TOP_C0)/logs/lane_cts_view_$*.log \
	  --outputs $(TOP_C0_VIEWS)/fft_lane_$*.lib $(if $(filter SS,$*),$(TOP_C0_VIEWS)/fft_lane.lef) \
	  --inputs $(TOP_C0_LANE)/cts.odb $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/fft_lane/setup.tcl flow/fft_lane_c0/setup.tcl \
	    flow/fft_top/lane_cts_views.tcl flow/common/abstract.tcl flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/fft_top/lane_cts_views.tcl

fft_top_c0.lane_cts_views: $(addprefix fft_top_c0.lane_cts_view.,$(CORNERS))

fft_top_c0.synth: c0-rtl fft_top_c0.lane_cts_views
	@mkdir -p $(TOP_C0)/logs $(TOP_C0)/reports
	TMPDIR=/tmp $(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/synth.v --log $(TOP_C0)/logs/synth.log \
	  --inputs @$(C0_RTL)/top/files.f $(TOP_C0_VIEWS)/fft_lane_SS.lib flow/common/platform.tcl flow/common/synth.tcl \
	    $(TOP_C0_SETUP) flow/fft_top/synth.tcl \
	  -- yosys -c flow/fft_top/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP_C0)/synth.v | tee $(TOP_C0)/reports/synth_cells.txt

# The floorplan fails here, before placement, when a target of the short leg,
# the mouth or the bank columns' supply is missed.
fft_top_c0.floorplan: fft_top_c0.synth
	$(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/floorplan.odb --log $(TOP_C0)/logs/floorplan.log \
	  --inputs $(TOP_C0)/synth.v $(TOP_C0_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) $(COMMON_TCL) flow/common/scan.tcl \
	    $(TOP_C0_SETUP) flow/fft_top_c0/floorplan.tcl flow/fft_top/pdn.tcl flow/common/regfile_vias.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/floorplan.tcl
	grep "^floorplan:" $(TOP_C0)/logs/floorplan.log
	$(OPENROAD_PYTHON) flow/scripts/top_c0_check_floorplan.py $(TOP_C0)/floorplan.odb | tee $(TOP_C0)/reports/check_floorplan_floorplan.txt

fft_top_c0.place: fft_top_c0.floorplan
	$(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/place.odb $(TOP_C0)/place.guide --log $(TOP_C0)/logs/place.log \
	  --inputs $(TOP_C0)/floorplan.odb $(TOP_C0_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) $(COMMON_TCL) \
	    $(TOP_C0_SETUP) flow/fft_top/place.tcl flow/common/place_repeatable.tcl \
	  -- env PLACE_SCRIPT=flow/fft_top/place.tcl $(OPENROAD) flow/common/place_repeatable.tcl
	$(OPENROAD_PYTHON) flow/scripts/top_congestion.py $(TOP_C0)/place.odb $(TOP_C0)/place.guide | tee $(TOP_C0)/reports/place_mouth.txt
	$(STAGE) --name fft_top_c0.picture --outputs $(TOP_C0)/reports/place.png --log $(TOP_C0)/logs/picture.log \
	  --inputs $(TOP_C0)/place.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP_C0)/place.odb $(TOP_C0)/reports/place.png

# Floorplan targets on the placed top
fft_top_c0.check: fft_top_c0.place
	$(OPENROAD_PYTHON) flow/scripts/top_c0_check_floorplan.py $(TOP_C0)/place.odb | tee $(TOP_C0)/reports/check_floorplan.txt

fft_top_c0.scan: fft_top_c0.place
	$(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/scan.odb $(TOP_C0)/reports/scan_chains.txt $(TOP_C0)/reports/scan_summary.txt \
	  --log $(TOP_C0)/logs/scan.log \
	  --inputs $(TOP_C0)/place.odb $(TOP_C0_VIEW_FILES) $(TOP_C0_LANE)/reports/scan_summary.txt $(COMMON_TCL) \
	    $(TOP_C0_SETUP) $(TOP_C0_CLOCK) flow/fft_top_c0/stitch.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/stitch.tcl
	cat $(TOP_C0)/reports/scan_summary.txt

fft_top_c0.cts: fft_top_c0.scan
	$(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/cts.odb --log $(TOP_C0)/logs/cts.log \
	  --inputs $(TOP_C0)/scan.odb $(TOP_C0_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) flow/common/platform.tcl \
	    $(TOP_C0_SETUP) $(TOP_C0_CLOCK) flow/fft_top_c0/corners.tcl flow/fft_top_c0/cts.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/cts.tcl
	cat $(TOP_C0)/reports/cts_lanes.txt $(TOP_C0)/reports/cts_slack.txt

fft_top_c0.groute: fft_top_c0.cts
	$(TOP_C0_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/groute.odb $(TOP_C0)/groute.guide --log $(TOP_C0)/logs/groute.log \
	  --inputs $(TOP_C0)/cts.odb $(TOP_C0_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) flow/common/platform.tcl \
	    $(TOP_C0_SETUP) $(TOP_C0_CLOCK) flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/fft_top_c0/corners.tcl \
	    flow/fft_top_c0/global_route.tcl flow/fft_top_c0/clock_first_route.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/global_route.tcl
	head -4 $(TOP_C0)/reports/global_route_slack.txt

# Top wire inside the lanes, on the routed top's DEF (check-lane-crossing-final-c0, which fails
# without one) and on the global router's guides
check-lane-crossing-c0: check-lane-crossing-final-c0
	$(OPENROAD_PYTHON) flow/scripts/top_c0_guides_over_lanes.py $(TOP_C0)/groute.odb $(TOP_C0)/groute.guide

# Globally routed top to GDS
# Detailed routing is the one step allowed more than four threads. It runs on cores of its own, beside
# the lane's router (cores 0 to 7), and its result depends on the thread count, which is fixed here.
TOP_C0_ROUTE_THREADS := 7
TOP_C0_ROUTE_CORES ?= 8-14
TOP_C0_ROUTE_RUN = taskset -c $(TOP_C0_ROUTE_CORES) openroad -threads $(TOP_C0_ROUTE_THREADS) -no_init -exit
TOP_C0_SESSION = flow/common/platform.tcl $(TOP_C0_SETUP) $(TOP_C0_CLOCK) flow/fft_top_c0/corners.tcl

.PHONY: fft_top_c0.route

fft_top_c0.route: fft_top_c0.groute
	$(TOP_C0_ENV) ROUTE_THREADS=$(TOP_C0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP_C0)/route.odb --log $(TOP_C0)/logs/route.log \
	  --inputs $(TOP_C0)/groute.odb $(TOP_C0_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) $(TOP_C0_SESSION) flow/fft_top_c0/route.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/route.tcl
	cat $(TOP_C0)/reports/route_summary.txt

# The rounds on the routed database take the routed C0 lane's views.
TOP_C0_FINAL_VIEWS ?= $(TOP_C0_LANE)/views
TOP_C0_FINAL_VIEW_FILES = $(TOP_C0_FINAL_VIEWS)/fft_lane.lef $(addprefix $(TOP_C0_FINAL_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))
TOP_C0_FINAL_ENV = BLOCK=fft_top_c0 FLOW_SDC=$(TOP_C0_SDC) LANE_VIEWS=$(TOP_C0_FINAL_VIEWS) ROUTE_THREADS=$(TOP_C0_ROUTE_THREADS)
TOP_C0_FINAL_LANE_STAGE ?= fft_lane_c0.final

.PHONY: fft_top_c0.timing_eco fft_top_c0.supply_eco fft_top_c0.setup_eco fft_top_c0.port_skew_eco fft_top_c0.hold_eco fft_top_c0.slew_eco fft_top_c0.boundary_eco fft_top_c0.final \
  fft_top_c0.gds fft_top_c0.final_picture

# First round at both corners, as in A0: register-file clock buffers, port buffers, hold and setup
fft_top_c0.timing_eco: fft_top_c0.route $(TOP_C0_FINAL_LANE_STAGE)
	$(TOP_C0_FINAL_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_top_c0.route_spef --outputs $(TOP_C0)/route.spef \
	  --log $(TOP_C0)/logs/route_spef.log \
	  --inputs $(TOP_C0)/route.odb $(TOP_C0_FINAL_VIEW_FILES) $(TOP_C0_SESSION) flow/common/extract.tcl \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(TOP_C0_FINAL_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/route_eco.odb --log $(TOP_C0)/logs/timing_eco.log \
	  --inputs $(TOP_C0)/route.odb $(TOP_C0)/route.spef $(TOP_C0_FINAL_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) \
	    $(TOP_C0_SESSION) flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/common/timing_eco_c0.tcl \
	    flow/common/route_access.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(TOP_C0)/reports/route_eco_after.txt

fft_top_c0.supply_eco: fft_top_c0.timing_eco
	$(TOP_C0_FINAL_ENV) $(STAGE) --name $@ --outputs $(TOP_C0)/supply_eco.odb $(TOP_C0)/supply_eco.spef \
	  --log $(TOP_C0)/logs/supply_eco.log \
	  --inputs $(TOP_C0)/route_eco.odb $(TOP_C0_FINAL_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) $(TOP_C0_SESSION) \
	    flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/common/route_access.tcl flow/fft_top_c0/supply_eco.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/supply_eco.tcl

# Slew and setup at SS, then hold at FF, each in a session with its one corner
TOP_C0_CORNER_INPUTS = $(TOP_C0_FINAL_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) flow/common/platform.tcl \
  $(TOP_C0_SETUP) $(TOP_C0_CLOCK) flow/fft_top/routing.tcl flow/fft_top_c0/routing.tcl flow/common/route_access.tcl \
  flow/fft_top_c0/corner_eco.tcl

fft_top_c0.setup_eco: fft_top_c0.supply_eco
	$(TOP_C0_FINAL_ENV) CORNER=SS ECO_SOURCE=supply_eco ECO_OUTPUT=setup_eco $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/setup_eco.odb $(TOP_C0)/setup_eco.spef --log $(TOP_C0)/logs/setup_eco.log \
	  --inputs $(TOP_C0)/supply_eco.odb $(TOP_C0)/supply_eco.spef $(TOP_C0_CORNER_INPUTS) \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/corner_eco.tcl
	cat $(TOP_C0)/reports/setup_eco_after.txt

# Sign-off counts every register on a port path, and the tree's groups only those within six gates
# of a port, so the late ones get buffers of their own ahead of the hold rounds.
fft_top_c0.port_skew_eco: fft_top_c0.setup_eco
	$(TOP_C0_FINAL_ENV) ECO_SOURCE=setup_eco ECO_OUTPUT=port_skew_eco $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/port_skew_eco.odb $(TOP_C0)/port_skew_eco.spef --log $(TOP_C0)/logs/port_skew_eco.log \
	  --inputs $(TOP_C0)/setup_eco.odb $(TOP_C0)/setup_eco.spef $(TOP_C0_CORNER_INPUTS) flow/fft_top_c0/port_skew_eco.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/port_skew_eco.tcl
	cat $(TOP_C0)/reports/port_skew_eco_after.txt

fft_top_c0.hold_eco: fft_top_c0.port_skew_eco
	$(TOP_C0_FINAL_ENV) CORNER=FF ECO_SOURCE=port_skew_eco ECO_OUTPUT=hold_eco $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/hold_eco.odb $(TOP_C0)/hold_eco.spef --log $(TOP_C0)/logs/hold_eco.log \
	  --inputs $(TOP_C0)/port_skew_eco.odb $(TOP_C0)/port_skew_eco.spef $(TOP_C0_CORNER_INPUTS) \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/corner_eco.tcl
	cat $(TOP_C0)/reports/hold_eco_after.txt

# The hold round's buffers and reroutes leave drivers over the slew limit at SS, as in A0, so a last
# round at SS sizes up the driver of every pin over 290 ps and repairs setup again.
fft_top_c0.slew_eco: fft_top_c0.hold_eco
	$(TOP_C0_FINAL_ENV) CORNER=SS ECO_SOURCE=hold_eco ECO_OUTPUT=slew_eco $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/slew_eco.odb $(TOP_C0)/slew_eco.spef --log $(TOP_C0)/logs/slew_eco.log \
	  --inputs $(TOP_C0)/hold_eco.odb $(TOP_C0)/hold_eco.spef $(TOP_C0_CORNER_INPUTS) flow/fft_top_c0/slew_eco.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/slew_eco.tcl
	cat $(TOP_C0)/reports/slew_eco_after.txt

# Flat timing reads the hold of paths from the lanes' outputs up to 10 ps worse than the lanes' views
# do, so the registers behind them get a round of their own at FF.
fft_top_c0.boundary_eco: fft_top_c0.slew_eco
	$(TOP_C0_FINAL_ENV) ECO_SOURCE=slew_eco ECO_OUTPUT=boundary_eco $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/boundary_eco.odb $(TOP_C0)/boundary_eco.spef --log $(TOP_C0)/logs/boundary_eco.log \
	  --inputs $(TOP_C0)/slew_eco.odb $(TOP_C0)/slew_eco.spef $(TOP_C0_CORNER_INPUTS) flow/fft_top_c0/boundary_eco.tcl \
	  -- $(TOP_C0_ROUTE_RUN) flow/fft_top_c0/boundary_eco.tcl
	cat $(TOP_C0)/reports/boundary_eco_after.txt

# TOP_C0_FINAL_SOURCE takes an earlier round's database instead.
TOP_C0_FINAL_SOURCE ?= boundary_eco
TOP_C0_STAGE_OF_route := fft_top_c0.route
TOP_C0_STAGE_OF_route_eco := fft_top_c0.timing_eco
TOP_C0_STAGE_OF_supply_eco := fft_top_c0.supply_eco
TOP_C0_STAGE_OF_setup_eco := fft_top_c0.setup_eco
TOP_C0_STAGE_OF_port_skew_eco := fft_top_c0.port_skew_eco
TOP_C0_STAGE_OF_hold_eco := fft_top_c0.hold_eco
TOP_C0_STAGE_OF_slew_eco := fft_top_c0.slew_eco
TOP_C0_STAGE_OF_boundary_eco := fft_top_c0.boundary_eco

fft_top_c0.final: $(TOP_C0_STAGE_OF_$(TOP_C0_FINAL_SOURCE))
	$(TOP_C0_FINAL_ENV) FINAL_SOURCE=$(TOP_C0_FINAL_SOURCE) $(STAGE) --name $@ \
	  --outputs $(TOP_C0)/final.odb $(TOP_C0)/final.def $(TOP_C0)/final.v $(addprefix $(TOP_C0)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(TOP_C0)/logs/final.log \
	  --inputs $(TOP_C0)/$(TOP_C0_FINAL_SOURCE).odb $(TOP_C0_FINAL_VIEW_FILES) $(TOP_C0_SDC) $(TOP_C0_CONSTRAINTS) $(TOP_C0_SESSION) \
	    flow/fft_top_c0/final.tcl \
	  -- $(OPENROAD) flow/fft_top_c0/final.tcl
	head -4 $(TOP_C0)/reports/final_slack.txt
	$(MAKE) fft_top_c0.gds fft_top_c0.final_picture

# The register files have no layout in the kit, so their cells stay empty in the stream.
TOP_C0_GDS_FILES = $(LANE_GDS_FILES) $(TOP_C0_LANE)/final.gds
TOP_C0_LEF_FILES = $(LANE_LEF_FILES) $(TOP_C0_FINAL_VIEWS)/fft_lane.lef

fft_top_c0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_C0)/klayout.lyt --reference-dir $(TOP_C0) --lef-files $(TOP_C0_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(TOP_C0)/final.gds --log $(TOP_C0)/logs/gds.log \
	  --inputs $(TOP_C0)/final.def $(TOP_C0)/klayout.lyt $(TOP_C0_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_top -rd in_def=$(TOP_C0)/final.def -rd in_files="$(TOP_C0_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(TOP_C0)/final.gds -rd tech_file=$(TOP_C0)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py
	grep -h "ignored\|ERROR" $(TOP_C0)/logs/gds.log || true

fft_top_c0.final_picture:
	$(STAGE) --name $@ --outputs $(TOP_C0)/reports/final.png --log $(TOP_C0)/logs/final_picture.log \
	  --inputs $(TOP_C0)/final.odb flow/scripts/top_picture.py flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/top_picture.py $(TOP_C0)/final.odb $(TOP_C0)/reports/final.png
