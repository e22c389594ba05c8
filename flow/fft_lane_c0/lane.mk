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
	  --inputs $(LANE_C0)/floorplan.odb $(LANE_C0_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) flow/common/place.tcl \
	    flow/common/place_repeatable.tcl $(LANE_C0_SETUP) \
	  -- env PLACE_SCRIPT=flow/common/place.tcl $(OPENROAD) flow/common/place_repeatable.tcl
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

# Globally routed lane to GDS and the routed views, in the order that closed A0's lane
LANE_C0_ROUTE_THREADS := 8
LANE_C0_ROUTE_CORES ?= 0-7
LANE_C0_VIEW_SDC ?= constraints/fft_lane/views.sdc
LANE_C0_VIEW_ENV = BLOCK=fft_lane_c0 VIEW_SDC=$(LANE_C0_VIEW_SDC)
LANE_C0_ROUTE_RUN = taskset -c $(LANE_C0_ROUTE_CORES) openroad -threads $(LANE_C0_ROUTE_THREADS) -no_init -exit

.PHONY: fft_lane_c0.route fft_lane_c0.timing_eco fft_lane_c0.timing_eco2 fft_lane_c0.final fft_lane_c0.gds \
  fft_lane_c0.routed_views $(addprefix fft_lane_c0.routed_view.,$(CORNERS)) fft_lane_c0.final_picture

# Detailed routing is the one step allowed more than four threads. Its result depends on the thread
# count, so the count is fixed here.
fft_lane_c0.route: fft_lane_c0.groute
	$(LANE_C0_ENV) ROUTE_THREADS=$(LANE_C0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE_C0)/route.odb \
	  --log $(LANE_C0)/logs/route.log \
	  --inputs $(LANE_C0)/groute.odb $(COMMON_TCL) flow/common/route.tcl $(LANE_C0_SETUP) $(LANE_C0_ROUTING) \
	  -- $(LANE_C0_ROUTE_RUN) flow/common/route.tcl
	cat $(LANE_C0)/reports/route_summary.txt

# The last hold and setup misses are repaired on the routed database, judged on its extracted parasitics.
fft_lane_c0.timing_eco: fft_lane_c0.route
	$(LANE_C0_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_lane_c0.route_spef --outputs $(LANE_C0)/route.spef \
	  --log $(LANE_C0)/logs/route_spef.log \
	  --inputs $(LANE_C0)/route.odb flow/common/platform.tcl flow/common/corners.tcl flow/common/extract.tcl $(LANE_C0_SETUP) \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(LANE_C0_ENV) ROUTE_THREADS=$(LANE_C0_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE_C0)/route_eco.odb \
	  --log $(LANE_C0)/logs/timing_eco.log \
	  --inputs $(LANE_C0)/route.odb $(LANE_C0)/route.spef $(LANE_C0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/timing_eco_c0.tcl flow/common/route_access.tcl $(LANE_C0_SETUP) $(LANE_C0_CLOCK) \
	    $(LANE_C0_ROUTING) \
	  -- $(LANE_C0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(LANE_C0)/reports/route_eco_after.txt

# A second round repairs what the first one's new clock buffers moved, on the parasitics extracted after it.
fft_lane_c0.timing_eco2: fft_lane_c0.timing_eco
	$(LANE_C0_ENV) ROUTE_THREADS=$(LANE_C0_ROUTE_THREADS) ECO_SOURCE=route_eco ECO_OUTPUT=route_eco2 $(STAGE) --name $@ \
	  --outputs $(LANE_C0)/route_eco2.odb --log $(LANE_C0)/logs/timing_eco2.log \
	  --inputs $(LANE_C0)/route_eco.odb $(LANE_C0)/route_eco.spef $(LANE_C0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/timing_eco_c0.tcl flow/common/route_access.tcl $(LANE_C0_SETUP) $(LANE_C0_CLOCK) \
	    $(LANE_C0_ROUTING) \
	  -- $(LANE_C0_ROUTE_RUN) flow/common/timing_eco_c0.tcl
	head -4 $(LANE_C0)/reports/route_eco2_after.txt

# LANE_C0_FINAL_SOURCE takes an earlier round's database instead (route, route_eco).
LANE_C0_FINAL_SOURCE ?= route_eco2
LANE_C0_STAGE_OF_route := fft_lane_c0.route
LANE_C0_STAGE_OF_route_eco := fft_lane_c0.timing_eco
LANE_C0_STAGE_OF_route_eco2 := fft_lane_c0.timing_eco2

fft_lane_c0.final: $(LANE_C0_STAGE_OF_$(LANE_C0_FINAL_SOURCE))
	$(LANE_C0_ENV) FINAL_SOURCE=$(LANE_C0_FINAL_SOURCE) $(STAGE) --name $@ \
	  --outputs $(LANE_C0)/final.odb $(LANE_C0)/final.def $(LANE_C0)/final.v $(addprefix $(LANE_C0)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(LANE_C0)/logs/final.log \
	  --inputs $(LANE_C0)/$(LANE_C0_FINAL_SOURCE).odb $(LANE_C0_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl \
	    flow/common/corners.tcl flow/common/final.tcl $(LANE_C0_SETUP) \
	  -- $(OPENROAD) flow/common/final.tcl
	head -4 $(LANE_C0)/reports/final_slack.txt
	$(MAKE) fft_lane_c0.gds fft_lane_c0.routed_views fft_lane_c0.final_picture

# The register files have no layout in the kit, so their cells stay empty in the stream.
fft_lane_c0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE_C0)/klayout.lyt --reference-dir $(LANE_C0) --lef-files $(LANE_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(LANE_C0)/final.gds --log $(LANE_C0)/logs/gds.log \
	  --inputs $(LANE_C0)/final.def $(LANE_C0)/klayout.lyt $(LANE_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_lane -rd in_def=$(LANE_C0)/final.def -rd in_files="$(LANE_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(LANE_C0)/final.gds -rd tech_file=$(LANE_C0)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py

# Views of the routed lane with its extracted parasitics, one corner a session. The top reads these.
$(addprefix fft_lane_c0.routed_view.,$(CORNERS)): fft_lane_c0.routed_view.%:
	@mkdir -p $(LANE_C0)/views
	$(LANE_C0_VIEW_ENV) CORNER=$* VIEW_SOURCE=final $(STAGE) --name $@ --log $(LANE_C0)/logs/routed_views_$*.log \
	  --outputs $(LANE_C0)/views/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE_C0)/views/fft_lane.lef) \
	  --inputs $(LANE_C0)/final.odb $(LANE_C0)/final.$*.spef $(LANE_C0_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) \
	    flow/common/views.tcl flow/common/abstract.tcl $(LANE_C0_SETUP) flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/common/views.tcl

fft_lane_c0.routed_views: $(addprefix fft_lane_c0.routed_view.,$(CORNERS))

fft_lane_c0.final_picture:
	$(STAGE) --name $@ --outputs $(LANE_C0)/reports/final.png --log $(LANE_C0)/logs/final_picture.log \
	  --inputs $(LANE_C0)/final.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE_C0)/final.odb $(LANE_C0)/reports/final.png
