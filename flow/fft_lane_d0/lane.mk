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


# Globally routed lane to GDS and the routed views
# Detailed routing is the one step allowed more than four threads. Its result depends on the thread
# count, so the count and the cores are fixed here.
LANE_D0_ROUTE_THREADS := 8
LANE_D0_ROUTE_CORES ?= 0-7
LANE_D0_ROUTE_RUN = taskset -c $(LANE_D0_ROUTE_CORES) openroad -threads $(LANE_D0_ROUTE_THREADS) -no_init -exit
LANE_D0_VIEWS := $(LANE_D0)/views

.PHONY: fft_lane_d0.route fft_lane_d0.timing_eco fft_lane_d0.timing_eco2 fft_lane_d0.supply_eco fft_lane_d0.final fft_lane_d0.gds fft_lane_d0.routed_views \
  $(addprefix fft_lane_d0.routed_view.,$(CORNERS)) fft_lane_d0.final_picture

fft_lane_d0.route: fft_lane_d0.groute
	$(LANE_D0_ENV) ROUTE_THREADS=$(LANE_D0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE_D0)/route.odb \
	  --log $(LANE_D0)/logs/route.log \
	  --inputs $(LANE_D0)/groute.odb $(COMMON_TCL) flow/common/route.tcl $(LANE_D0_SETUP) $(LANE_D0_ROUTING) \
	  -- $(LANE_D0_ROUTE_RUN) flow/common/route.tcl
	cat $(LANE_D0)/reports/route_summary.txt

# The last hold and setup misses are repaired on the routed database, judged on its extracted parasitics.
fft_lane_d0.timing_eco: fft_lane_d0.route
	$(LANE_D0_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_lane_d0.route_spef --outputs $(LANE_D0)/route.spef \
	  --log $(LANE_D0)/logs/route_spef.log \
	  --inputs $(LANE_D0)/route.odb flow/common/platform.tcl flow/common/corners.tcl flow/common/extract.tcl $(LANE_D0_SETUP) \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(LANE_D0_ENV) ROUTE_THREADS=$(LANE_D0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE_D0)/route_eco.odb \
	  --log $(LANE_D0)/logs/timing_eco.log \
	  --inputs $(LANE_D0)/route.odb $(LANE_D0)/route.spef $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/timing_eco_c0.tcl flow/common/route_access.tcl $(LANE_D0_SETUP) $(LANE_D0_CLOCK) \
	    $(LANE_D0_ROUTING) \
	  -- $(LANE_D0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(LANE_D0)/reports/route_eco_after.txt

# A second round repairs what the first one's register-file clock buffers moved, on the parasitics
# extracted after it. After the first round the lane read hold -11.0 ps at FF, where the round's own
# estimate had read +10.0.
fft_lane_d0.timing_eco2: fft_lane_d0.timing_eco
	$(LANE_D0_ENV) ROUTE_THREADS=$(LANE_D0_ROUTE_THREADS) ECO_SOURCE=route_eco ECO_OUTPUT=route_eco2 $(STAGE) --name $@ \
	  --outputs $(LANE_D0)/route_eco2.odb --log $(LANE_D0)/logs/timing_eco2.log \
	  --inputs $(LANE_D0)/route_eco.odb $(LANE_D0)/route_eco.spef $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/timing_eco_c0.tcl flow/common/route_access.tcl $(LANE_D0_SETUP) $(LANE_D0_CLOCK) \
	    $(LANE_D0_ROUTING) \
	  -- $(LANE_D0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(LANE_D0)/reports/route_eco2_after.txt

# The register-file clock buffers that the first round placed away from the core's straps move beside
# them, and their nets are routed again.
fft_lane_d0.supply_eco: fft_lane_d0.timing_eco2
	$(LANE_D0_ENV) ROUTE_THREADS=$(LANE_D0_ROUTE_THREADS) ECO_SOURCE=route_eco2 ECO_OUTPUT=supply_eco $(STAGE) --name $@ \
	  --outputs $(LANE_D0)/supply_eco.odb $(LANE_D0)/supply_eco.spef --log $(LANE_D0)/logs/supply_eco.log \
	  --inputs $(LANE_D0)/route_eco2.odb $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/route_access.tcl flow/d0/supply_eco.tcl $(LANE_D0_SETUP) $(LANE_D0_CLOCK) \
	    $(LANE_D0_ROUTING) \
	  -- $(LANE_D0_ROUTE_RUN) flow/d0/supply_eco.tcl
	grep "^supply_eco:" $(LANE_D0)/logs/supply_eco.log
	head -4 $(LANE_D0)/reports/supply_eco_after.txt

# LANE_D0_FINAL_SOURCE takes an earlier round's database instead (route, route_eco, route_eco2).
LANE_D0_FINAL_SOURCE ?= supply_eco
LANE_D0_STAGE_OF_route := fft_lane_d0.route
LANE_D0_STAGE_OF_route_eco := fft_lane_d0.timing_eco
LANE_D0_STAGE_OF_route_eco2 := fft_lane_d0.timing_eco2
LANE_D0_STAGE_OF_supply_eco := fft_lane_d0.supply_eco

fft_lane_d0.final: $(LANE_D0_STAGE_OF_$(LANE_D0_FINAL_SOURCE))
	$(LANE_D0_ENV) FINAL_SOURCE=$(LANE_D0_FINAL_SOURCE) $(STAGE) --name $@ \
	  --outputs $(LANE_D0)/final.odb $(LANE_D0)/final.def $(LANE_D0)/final.v $(addprefix $(LANE_D0)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(LANE_D0)/logs/final.log \
	  --inputs $(LANE_D0)/$(LANE_D0_FINAL_SOURCE).odb $(LANE_D0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/final.tcl $(LANE_D0_SETUP) \
	  -- $(OPENROAD) flow/common/final.tcl
	head -4 $(LANE_D0)/reports/final_slack.txt
	$(MAKE) fft_lane_d0.gds fft_lane_d0.routed_views fft_lane_d0.final_picture

# The register files have no layout in the kit, so their cells stay empty in the stream.
fft_lane_d0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE_D0)/klayout.lyt --reference-dir $(LANE_D0) --lef-files $(LANE_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(LANE_D0)/final.gds --log $(LANE_D0)/logs/gds.log \
	  --inputs $(LANE_D0)/final.def $(LANE_D0)/klayout.lyt $(LANE_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_lane -rd in_def=$(LANE_D0)/final.def -rd in_files="$(LANE_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(LANE_D0)/final.gds -rd tech_file=$(LANE_D0)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py

# Views of the routed lane on its extracted parasitics, one corner a session, the FF view with early
# arcs (flow/fft_lane_d0/routed_views.tcl). The top's routed stages and sign-off read these.
$(addprefix fft_lane_d0.routed_view.,$(CORNERS)): fft_lane_d0.routed_view.%: fft_top_d0.early_liberty
	@mkdir -p $(LANE_D0_VIEWS)
	$(LANE_D0_ENV) VIEW_SDC=$(LANE_VIEW_SDC) CORNER=$* VIEW_DIR=$(LANE_D0_VIEWS) \
	  EARLY_LIBERTY=$(if $(filter FF,$*),$(TOP_D0_EARLY_LIBERTY)) $(STAGE) --name $@ \
	  --log $(LANE_D0)/logs/routed_view_$*.log \
	  --outputs $(LANE_D0_VIEWS)/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE_D0_VIEWS)/fft_lane.lef) \
	  --inputs $(LANE_D0)/final.odb $(LANE_D0)/final.$*.spef $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    $(LANE_D0_SETUP) flow/fft_lane_d0/routed_views.tcl flow/common/abstract.tcl flow/fft_lane/abstract.tcl \
	    $(if $(filter FF,$*),$(TOP_D0_EARLY_LIBERTY)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib) \
	  -- $(OPENROAD) flow/fft_lane_d0/routed_views.tcl

fft_lane_d0.routed_views: $(addprefix fft_lane_d0.routed_view.,$(CORNERS))

fft_lane_d0.final_picture:
	$(STAGE) --name $@ --outputs $(LANE_D0)/reports/final.png --log $(LANE_D0)/logs/final_picture.log \
	  --inputs $(LANE_D0)/final.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE_D0)/final.odb $(LANE_D0)/reports/final.png
