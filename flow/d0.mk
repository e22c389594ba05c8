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
