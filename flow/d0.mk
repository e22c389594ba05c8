# Revision D0: C0's RTL, synthesized and implemented for area

-include flow/fft_lane_d0/lane.mk
-include flow/fft_top_d0/top.mk

.PHONY: check-fault-path-d0 check-vt-d0 check-flat-timing-d0 freeze-d0 d0-inverters

# Fault-path count on the synthesized netlists, or on a later stage's (D0_FAULT_PATH_STAGE)
D0_FAULT_PATH_STAGE ?= synth

check-fault-path-d0:
	python3 flow/scripts/fault_path_stages.py --lane $(LANE_D0)/$(D0_FAULT_PATH_STAGE).v \
	  --top $(TOP_D0)/$(D0_FAULT_PATH_STAGE).v --work build/checks/fault_path_d0

# SLVT share after global route
D0_VT_STAGE ?= groute

check-vt-d0:
	openroad -python -exit flow/scripts/vt_share.py $(LANE_D0)/$(D0_VT_STAGE).odb $(TOP_D0)/$(D0_VT_STAGE).odb

# Inverters beside the flops of both synthesized netlists
d0-inverters:
	python3 flow/d0/flop_inverters.py $(LANE_D0)/synth.v | tee $(LANE_D0)/reports/synth_inverters.txt
	python3 flow/d0/flop_inverters.py $(TOP_D0)/synth.v | tee $(TOP_D0)/reports/synth_inverters.txt

# Netlist freeze: both levels' benches and the proof of each synthesized netlist against the RTL. The
# proof reads the floorplan's database, whose netlist is the synthesized one with scan flops in place.
freeze-d0: fft_lane_d0.floorplan fft_top_d0.floorplan
	signoff run signoff/fft_lane_d0.toml --out build/signoff/fft_lane_d0_freeze --only lock,design,bench,rtl \
	  -D odb=$(LANE_D0)/floorplan.odb
	signoff run signoff/fft_top_d0.toml --out build/signoff/fft_top_d0_freeze --only lock,design,bench,rtl \
	  -D odb=$(TOP_D0)/floorplan.odb -D lane_views=$(TOP_D0_VIEWS)
	$(MAKE) check-fault-path-d0

# Flat timing before routing: the lane's clock tree and the globally routed top, both with placement
# parasitics, linked flat, in both modes at SS, TT and FF
D0_FLAT_TOP_STAGE ?= groute
D0_FLAT_LANE_STAGE ?= cts
D0_FLAT = build/checks/flat_timing_d0
# The lane's clock wires as its tree stage and its views time them (tree), or at the platform's
# estimate (platform)
D0_FLAT_LANE_CLOCK_RC ?= tree

.PHONY: d0-placed-parasitics check-view-hold-d0

d0-placed-parasitics:
	for corner in $(CORNERS); do \
	  BLOCK=fft_lane_d0 CORNER=$$corner PARASITICS_STAGE=$(D0_FLAT_LANE_STAGE) PARASITICS_CLOCK_RC=$(D0_FLAT_LANE_CLOCK_RC) \
	    $(OPENROAD) flow/d0/placed_parasitics.tcl \
	    > $(LANE_D0)/logs/$(D0_FLAT_LANE_STAGE)_spef_$$corner.log & \
	  BLOCK=fft_top_d0 LANE_VIEWS=$(TOP_D0_VIEWS) CORNER=$$corner PARASITICS_STAGE=$(D0_FLAT_TOP_STAGE) PARASITICS_CLOCK_RC=tree \
	    $(OPENROAD) flow/d0/placed_parasitics.tcl > $(TOP_D0)/logs/$(D0_FLAT_TOP_STAGE)_spef_$$corner.log & \
	done; \
	wait

check-flat-timing-d0: d0-placed-parasitics
	python3 flow/scripts/flat_timing.py --block fft_top_d0 --top-db $(TOP_D0)/$(D0_FLAT_TOP_STAGE).odb \
	  --top-netlist $(TOP_D0)/$(D0_FLAT_TOP_STAGE).v --lane-netlist $(LANE_D0)/$(D0_FLAT_LANE_STAGE).v \
	  --top-spef '$(TOP_D0)/$(D0_FLAT_TOP_STAGE).{corner}.spef' --lane-spef '$(LANE_D0)/$(D0_FLAT_LANE_STAGE).{corner}.spef' \
	  --lane-views $(TOP_D0_VIEWS) --out $(D0_FLAT)

# Hold of the paths from the lanes' outputs at FF, through the lane's view and flat, on the SDC that
# the flat check resolved
check-view-hold-d0:
	for read in view flat; do \
	  CORNER=FF BOUNDARY_READ=$$read LANE_VIEW=$(TOP_D0_VIEWS)/fft_lane_FF.lib TOP_NETLIST=$(TOP_D0)/$(D0_FLAT_TOP_STAGE).v \
	    LANE_NETLIST=$(LANE_D0)/$(D0_FLAT_LANE_STAGE).v TOP_SPEF=$(TOP_D0)/$(D0_FLAT_TOP_STAGE).FF.spef \
	    LANE_SPEF=$(LANE_D0)/$(D0_FLAT_LANE_STAGE).FF.spef TOP_SDC=$(D0_FLAT)/func_FF/top.sdc \
	    BOUNDARY_OUT=$(D0_FLAT)/boundary_hold_$$read.txt sta -threads 4 -no_init -exit flow/d0/boundary_hold.tcl \
	    > $(D0_FLAT)/boundary_hold_$$read.log & \
	done; \
	wait
	python3 flow/d0/view_against_flat.py $(D0_FLAT)/boundary_hold_view.txt $(D0_FLAT)/boundary_hold_flat.txt \
	  | tee $(D0_FLAT)/view_against_flat.txt
