# Full sign-off run, the checks that need routed databases, and the hand-off views

# The top's last stage, which also streams its GDS
TOP_FINAL_TARGET ?= fft_top.final

# ECO revisions join the run through these two lists: the make targets that script each ECO on the
# base routed databases, and the B0 sign-off configurations.
ECO_TARGETS ?= fft_lane_b0.synth fft_top_b0.synth fft_lane_b0.final fft_top_b0.final
ECO_CONFIGS ?= signoff/fft_lane_b0.toml signoff/fft_top_b0.toml

CHECKS := build/checks

.PHONY: signoff check-flat-timing check-floorplan-final \
  handoff handoff.gds handoff.lef handoff.lib handoff.netlist handoff.spef handoff.sdc

signoff:
	TOP_FINAL_TARGET='$(TOP_FINAL_TARGET)' ECO_TARGETS='$(ECO_TARGETS)' ECO_CONFIGS='$(ECO_CONFIGS)' \
	  bash flow/scripts/signoff.sh

# Flat timing
check-flat-timing:
	python3 flow/scripts/flat_timing.py --out $(CHECKS)/flat_timing

# Floorplan targets on the routed databases
check-floorplan-final:
	status=0; \
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --final || status=1; \
	$(OPENROAD_PYTHON) flow/scripts/top_check_floorplan.py $(TOP)/final.odb || status=1; \
	exit $$status

# Hand-off views, copied with their manifest into build/handoff/LEVEL/
handoff.gds handoff.netlist handoff.spef: fft_lane.final $(TOP_FINAL_TARGET)
handoff.lef handoff.lib: fft_lane.final

handoff.gds handoff.lef handoff.lib handoff.netlist handoff.spef handoff.sdc: handoff.%:
	python3 flow/scripts/handoff.py $*

handoff: handoff.gds handoff.lef handoff.lib handoff.netlist handoff.spef handoff.sdc
