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

# The top takes the A0 lane's views, because ECO A changes no lane pin.
fft_top_b0.synth: $(ECO_TREE)/ready
	@mkdir -p $(TOP_B0)/logs
	cd $(ECO_TREE) && BLOCK=fft_top BUILD_DIR=$(TOP_B0) LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) $(STAGE) --name $@ \
	  --outputs $(TOP_B0)/synth.v --log $(TOP_B0)/logs/synth.log \
	  --inputs @rtl/top/files.f $(CURDIR)/$(LANE_VIEWS)/fft_lane_SS.lib flow/common/platform.tcl flow/common/synth.tcl \
	    flow/fft_top/setup.tcl flow/fft_top/synth.tcl \
	  -- yosys -c flow/fft_top/synth.tcl
	python3 flow/scripts/cell_count.py $(TOP_B0)/synth.v | tee $(TOP_B0)/reports/synth_cells.txt
