# Revision B0: the frozen RTL with the ECO patches, and its synthesis

ECO_PATCHES := eco/eco_a.patch eco/eco_b.patch
ECO_RTL := build/eco/rtl_b0
ECO_TREE := build/eco/tree_b0
LANE_B0 := $(CURDIR)/build/eco/fft_lane_b0
TOP_B0 := $(CURDIR)/build/eco/fft_top_b0
FROZEN_RTL := $(shell find rtl -type f)

.PHONY: eco-rtl fft_lane_b0.synth fft_top_b0.synth

eco-rtl: $(ECO_RTL)/applied

# The patches must apply without fuzz, so a change of the frozen RTL under
# them stops the build. The files.f of every level in the copy names the copy.
$(ECO_RTL)/applied: $(ECO_PATCHES) $(FROZEN_RTL)
	rm -rf $(ECO_RTL)
	mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL)
	for patch in $(ECO_PATCHES); do \
	  patch --batch --fuzz=0 --no-backup-if-mismatch -p2 -d $(ECO_RTL) -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(ECO_RTL)/|' $(ECO_RTL)/*/files.f
	touch $@

# synth.tcl reads the RTL list that the block's setup names under rtl/, so B0
# is synthesized in a tree whose rtl/ is the patched copy.
$(ECO_TREE)/ready: $(ECO_RTL)/applied
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/$(dir $(ECO_RTL))
	ln -s $(CURDIR)/flow $(ECO_TREE)/flow
	ln -s $(CURDIR)/$(ECO_RTL) $(ECO_TREE)/rtl
	ln -s $(CURDIR)/$(ECO_RTL) $(ECO_TREE)/$(ECO_RTL)
	touch $@

fft_lane_b0.synth: $(ECO_TREE)/ready
	@mkdir -p $(LANE_B0)/logs
	cd $(ECO_TREE) && BLOCK=fft_lane BUILD_DIR=$(LANE_B0) $(STAGE) --name $@ \
	  --outputs $(LANE_B0)/synth.v --log $(LANE_B0)/logs/synth.log \
	  --inputs @rtl/lane/files.f flow/common/platform.tcl flow/common/synth.tcl flow/fft_lane/setup.tcl \
	  -- yosys -c flow/common/synth.tcl
	python3 flow/scripts/cell_count.py $(LANE_B0)/synth.v | tee $(LANE_B0)/reports/synth_cells.txt

# The top takes the A0 lane's routed views, because ECO A changes no lane pin.
fft_top_b0.synth: $(ECO_TREE)/ready fft_lane.final
	@mkdir -p $(TOP_B0)/logs
	cd $(ECO_TREE) && BLOCK=fft_top BUILD_DIR=$(TOP_B0) LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) $(STAGE) --name $@ \
	  --outputs $(TOP_B0)/synth.v --log $(TOP_B0)/logs/synth.log \
	  --inputs @rtl/top/files.f $(CURDIR)/$(LANE_VIEWS)/fft_lane_SS.lib flow/common/platform.tcl flow/common/synth.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/synth.tcl \
	  -- yosys -c flow/fft_top/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP_B0)/synth.v | tee $(TOP_B0)/reports/synth_cells.txt

# Revision B0 of the lane: ECO A on the routed A0 lane, then its final database, GDS and views
# Every ECO step runs with four threads, detailed routing too, so that its result does not depend on
# the machine.
LANE_ECO := build/fft_lane_b0
LANE_ECO_THREADS := 4

.PHONY: fft_lane_b0.eco fft_lane_b0.final fft_lane_b0.gds fft_lane_b0.routed_views \
  $(addprefix fft_lane_b0.routed_view.,$(CORNERS))

fft_lane_b0.eco: fft_lane.final
	$(LANE_ENV) BUILD_DIR=$(LANE_ECO) ECO_BASE_DIR=$(LANE) ROUTE_THREADS=$(LANE_ECO_THREADS) $(STAGE) --name $@ \
	  --outputs $(LANE_ECO)/eco.odb --log $(LANE_ECO)/logs/eco.log \
	  --inputs $(LANE)/final.odb $(LANE)/final.SS.spef $(LANE)/final.FF.spef $(LANE_SDC) $(LANE_CONSTRAINTS) \
	    flow/common/platform.tcl flow/common/corners.tcl flow/fft_lane/setup.tcl flow/fft_lane/clock.tcl \
	    flow/fft_lane/routing.tcl flow/fft_lane/eco_a.tcl \
	  -- openroad -threads $(LANE_ECO_THREADS) -no_init -exit flow/fft_lane/eco_a.tcl
	tail -4 $(LANE_ECO)/reports/eco_a.txt

fft_lane_b0.final: fft_lane_b0.eco
	$(LANE_ENV) BUILD_DIR=$(LANE_ECO) FINAL_SOURCE=eco $(STAGE) --name $@ \
	  --outputs $(LANE_ECO)/final.odb $(LANE_ECO)/final.def $(LANE_ECO)/final.v $(addprefix $(LANE_ECO)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(LANE_ECO)/logs/final.log \
	  --inputs $(LANE_ECO)/eco.odb $(LANE_SDC) $(LANE_CONSTRAINTS) flow/common/platform.tcl flow/common/corners.tcl \
	    flow/common/final.tcl flow/fft_lane/setup.tcl \
	  -- $(OPENROAD) flow/common/final.tcl
	head -4 $(LANE_ECO)/reports/final_slack.txt
	$(MAKE) fft_lane_b0.gds fft_lane_b0.routed_views

fft_lane_b0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE_ECO)/klayout.lyt --reference-dir $(LANE_ECO) --lef-files $(LANE_LEF_FILES)
	GDS_ALLOW_EMPTY='fake.*' $(STAGE) --name $@ --outputs $(LANE_ECO)/final.gds --log $(LANE_ECO)/logs/gds.log \
	  --inputs $(LANE_ECO)/final.def $(LANE_ECO)/klayout.lyt $(LANE_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_lane -rd in_def=$(LANE_ECO)/final.def -rd in_files="$(LANE_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(LANE_ECO)/final.gds -rd tech_file=$(LANE_ECO)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py

$(addprefix fft_lane_b0.routed_view.,$(CORNERS)): fft_lane_b0.routed_view.%:
	@mkdir -p $(LANE_ECO)/views
	$(LANE_ENV) BUILD_DIR=$(LANE_ECO) CORNER=$* VIEW_SOURCE=final $(STAGE) --name $@ --log $(LANE_ECO)/logs/routed_views_$*.log \
	  --outputs $(LANE_ECO)/views/fft_lane_$*.lib $(if $(filter SS,$*),$(LANE_ECO)/views/fft_lane.lef) \
	  --inputs $(LANE_ECO)/final.odb $(LANE_ECO)/final.$*.spef $(LANE_VIEW_SDC) $(LANE_CONSTRAINTS) $(COMMON_TCL) \
	    flow/common/views.tcl flow/common/abstract.tcl flow/fft_lane/setup.tcl flow/fft_lane/abstract.tcl \
	  -- $(OPENROAD) flow/common/views.tcl

fft_lane_b0.routed_views: $(addprefix fft_lane_b0.routed_view.,$(CORNERS))

# Revision B0 of the top: ECO B on the routed A0 top with the B0 lane's views, then its final
# database and GDS. The ECO runs with four threads, its detailed route with the thread count and cores
# of the top's other ECO rounds.
TOP_ECO := build/fft_top_b0
LANE_B0_VIEWS ?= build/fft_lane_b0/views
LANE_B0_GDS ?= build/fft_lane_b0/final.gds
TOP_B0_ENV = BLOCK=fft_top FLOW_SDC=$(TOP_SDC) LANE_VIEWS=$(LANE_B0_VIEWS) BUILD_DIR=$(TOP_ECO)
TOP_B0_LANE_VIEWS = $(LANE_B0_VIEWS)/fft_lane.lef $(addprefix $(LANE_B0_VIEWS)/fft_lane_,$(addsuffix .lib,$(CORNERS)))

.PHONY: fft_top_b0.eco fft_top_b0.final fft_top_b0.gds

fft_top_b0.eco: fft_top.final fft_lane_b0.final
	BUILD_DIR=$(TOP_ECO) $(STAGE) --name fft_top_b0.eco_logic --outputs $(TOP_ECO)/eco_b_logic.blif $(TOP_ECO)/eco_b_logic.v \
	  --log $(TOP_ECO)/logs/eco_b_logic.log \
	  --inputs eco/eco_b_logic.sv flow/common/platform.tcl flow/fft_top/setup.tcl flow/fft_top/eco_b_synth.tcl \
	  -- yosys -c flow/fft_top/eco_b_synth.tcl
	$(TOP_B0_ENV) ECO_BASE_DIR=$(TOP) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(STAGE) --name $@ --outputs $(TOP_ECO)/eco.odb --log $(TOP_ECO)/logs/eco.log \
	  --inputs $(TOP)/final.odb $(TOP)/final.SS.spef $(TOP)/final.FF.spef $(TOP_B0_LANE_VIEWS) $(TOP_ECO)/eco_b_logic.blif \
	    $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) flow/fft_top/routing.tcl flow/fft_top/eco_b.tcl \
	  -- taskset -c $(TOP_ROUTE_CORES) openroad -threads $(TOP_ROUTE_THREADS) -no_init -exit flow/fft_top/eco_b.tcl
	cat $(TOP_ECO)/reports/eco_b.txt

fft_top_b0.final: fft_top_b0.eco
	$(TOP_B0_ENV) FINAL_SOURCE=eco $(STAGE) --name $@ \
	  --outputs $(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(addprefix $(TOP_ECO)/final.,$(addsuffix .spef,$(CORNERS))) \
	  --log $(TOP_ECO)/logs/final.log \
	  --inputs $(TOP_ECO)/eco.odb $(TOP_B0_LANE_VIEWS) $(TOP_SDC) $(TOP_CONSTRAINTS) $(TOP_SESSION) flow/fft_top/final.tcl \
	  -- $(OPENROAD) flow/fft_top/final.tcl
	head -4 $(TOP_ECO)/reports/final_slack.txt
	$(MAKE) fft_top_b0.gds

# The lane's cell stays empty until the B0 lane has its GDS, as in the A0 top.
TOP_B0_LANE_GDS = $(wildcard $(LANE_B0_GDS))
TOP_B0_GDS_FILES = $(LANE_GDS_FILES) $(TOP_B0_LANE_GDS)
TOP_B0_GDS_EMPTY = fake.*$(if $(TOP_B0_LANE_GDS),,|fft_lane)
TOP_B0_LEF_FILES = $(LANE_LEF_FILES) $(LANE_B0_VIEWS)/fft_lane.lef

fft_top_b0.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_ECO)/klayout.lyt --reference-dir $(TOP_ECO) --lef-files $(TOP_B0_LEF_FILES)
	GDS_ALLOW_EMPTY='$(TOP_B0_GDS_EMPTY)' $(STAGE) --name $@ --outputs $(TOP_ECO)/final.gds --log $(TOP_ECO)/logs/gds.log \
	  --inputs $(TOP_ECO)/final.def $(TOP_ECO)/klayout.lyt $(TOP_B0_GDS_FILES) \
	  -- klayout -zz -rd design_name=fft_top -rd in_def=$(TOP_ECO)/final.def -rd in_files="$(TOP_B0_GDS_FILES)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(TOP_ECO)/final.gds -rd tech_file=$(TOP_ECO)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py
	grep -h "ignored\|ERROR" $(TOP_ECO)/logs/gds.log || true
