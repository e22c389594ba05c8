# fft_lane from the placed block to GDS and the routed views

LANE_ROUTE_THREADS := 8
LANE_GDS_FILES = $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LANE_LEF_FILES = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

.PHONY: fft_lane.final_picture fft_lane.scan fft_lane.cts fft_lane.groute fft_lane.route fft_lane.timing_eco fft_lane.timing_eco2 fft_lane.final fft_lane.gds fft_lane.routed_views \
  $(addprefix fft_lane.routed_view.,$(CORNERS))

fft_lane.scan: fft_lane.place
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/scan.odb $(LANE)/reports/scan_chains.txt --log $(LANE)/logs/scan.log \
	  --inputs $(LANE)/place.odb $(COMMON_TCL) flow/common/stitch.tcl flow/fft_lane/setup.tcl \
	  -- $(OPENROAD) flow/common/stitch.tcl
	cat $(LANE)/reports/scan_summary.txt

fft_lane.cts: fft_lane.scan
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/cts.odb --log $(LANE)/logs/cts.log \
	  --inputs $(LANE)/scan.odb $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/cts.tcl \
	    flow/fft_lane/setup.tcl flow/fft_lane/clock.tcl \
	  -- $(OPENROAD) flow/common/cts.tcl
	cat $(LANE)/reports/cts_slack.txt

fft_lane.groute: fft_lane.cts
	$(LANE_ENV) $(STAGE) --name $@ --outputs $(LANE)/groute.odb --log $(LANE)/logs/groute.log \
	  --inputs $(LANE)/cts.odb $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/global_route.tcl flow/fft_lane/setup.tcl flow/fft_lane/clock.tcl flow/fft_lane/routing.tcl \
	  -- $(OPENROAD) flow/common/global_route.tcl
	cat $(LANE)/reports/groute_slack.txt | head -4

# Detailed routing is the one step allowed more than four threads. Its result depends on the thread
# count, so the count is fixed here.
fft_lane.route: fft_lane.groute
	$(LANE_ENV) ROUTE_THREADS=$(LANE_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE)/route.odb --log $(LANE)/logs/route.log \
	  --inputs $(LANE)/groute.odb $(COMMON_TCL) flow/common/route.tcl flow/fft_lane/setup.tcl flow/fft_lane/routing.tcl \
	  -- openroad -threads $(LANE_ROUTE_THREADS) -no_init -exit flow/common/route.tcl
	cat $(LANE)/reports/route_summary.txt

# The last hold and setup misses are repaired on the routed database, judged on its extracted parasitics.
fft_lane.timing_eco: fft_lane.route
	$(LANE_ENV) EXTRACT_SOURCE=route $(STAGE) --name fft_lane.route_spef --outputs $(LANE)/route.spef --log $(LANE)/logs/route_spef.log \
	  --inputs $(LANE)/route.odb flow/common/platform.tcl flow/common/corners.tcl flow/common/extract.tcl flow/fft_lane/setup.tcl \
	  -- $(OPENROAD) flow/common/extract.tcl
	$(LANE_ENV) ROUTE_THREADS=$(LANE_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(LANE)/route_eco.odb --log $(LANE)/logs/timing_eco.log \
	  --inputs $(LANE)/route.odb $(LANE)/route.spef $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/timing_eco.tcl flow/fft_lane/setup.tcl flow/fft_lane/clock.tcl flow/fft_lane/routing.tcl \
	  -- openroad -threads $(LANE_ROUTE_THREADS) -no_init -exit flow/common/timing_eco.tcl
	head -4 $(LANE)/reports/route_eco_after.txt

# A second round repairs what the first one's new clock buffers moved, on the parasitics extracted after it.
fft_lane.timing_eco2: fft_lane.timing_eco
	$(LANE_ENV) ROUTE_THREADS=$(LANE_ROUTE_THREADS) ECO_SOURCE=route_eco ECO_OUTPUT=route_eco2 $(STAGE) --name $@ \
	  --outputs $(LANE)/route_eco2.odb --log $(LANE)/logs/timing_eco2.log \
	  --inputs $(LANE)/route_eco.odb $(LANE)/route_eco.spef $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/timing_eco.tcl flow/fft_lane/setup.tcl flow/fft_lane/clock.tcl flow/fft_lane/routing.tcl \
	  -- openroad -threads $(LANE_ROUTE_THREADS) -no_init -exit flow/common/timing_eco.tcl
	head -4 $(LANE)/reports/route_eco2_after.txt

fft_lane.final: fft_lane.timing_eco2
	$(LANE_ENV) FINAL_SOURCE=route_eco2 $(STAGE) --name $@ \
	  --outputs $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v $(addprefix $(LANE)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(LANE)/logs/final.log \
	  --inputs $(LANE)/route_eco2.odb $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/final.tcl flow/fft_lane/setup.tcl \
	  -- $(OPENROAD) flow/common/final.tcl
	$(MAKE) fft_lane.gds fft_lane.routed_views fft_lane.final_picture

# The register files have no layout in the kit, so their cells stay empty in the stream.
fft_lane.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --reference-dir $(LANE) --lef-files $(LANE_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(LANE)/final.gds --log $(LANE)/logs/gds.log \
	  --inputs $(LANE)/final.def $(LANE)/klayout.lyt $(LANE_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_lane -rd in_def=$(LANE)/final.def -rd in_files="$(LANE_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(LANE)/final.gds -rd tech_file=$(LANE)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py

# These write the same files as the placed views, from the routed block and its extracted parasitics.
$(addprefix fft_lane.routed_view.,$(CORNERS)): fft_lane.routed_view.%:
	@mkdir -p $(LANE)/views
	$(LANE_ENV) CORNER=$* VIEW_SOURCE=final $(STAGE) --name $@ --log $(LANE)/logs/routed_views_$*.log \
	  --outputs $(LANE)/views/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE)/views/fft_lane.lef) \
	  --inputs $(LANE)/final.odb $(LANE)/final.$*.spef $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) \
	    flow/common/views.tcl flow/common/abstract.tcl flow/fft_lane/setup.tcl flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/common/views.tcl

fft_lane.routed_views: $(addprefix fft_lane.routed_view.,$(CORNERS))

fft_lane.final_picture:
	$(STAGE) --name $@ --outputs $(LANE)/reports/final.png --log $(LANE)/logs/final_picture.log \
	  --inputs $(LANE)/final.odb flow/scripts/layout_picture.py \
	  -- $(OPENROAD_PYTHON) flow/scripts/layout_picture.py $(LANE)/final.odb $(LANE)/reports/final.png
