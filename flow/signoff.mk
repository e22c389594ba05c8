# Full sign-off run, the checks that need routed databases, and the hand-off views

# The top's last stage, which also streams its GDS
TOP_FINAL_TARGET ?= fft_top.final

# Sign-off configurations of the ECO revision
ECO_CONFIGS ?= signoff/fft_lane_b0.toml signoff/fft_top_b0.toml

CHECKS := build/checks

.PHONY: signoff check-flat-timing check-floorplan-final check-flat-timing-b0 check-floorplan-final-b0

signoff:
	bash flow/scripts/signoff.sh

# Steps of make signoff
# Each sign-off run and check waits only for the databases that it reads. The checks read no
# database of B0 unless their names say so.
RELEASE := build/signoff_run
RELEASE_STEP := bash flow/scripts/release_step.sh $(RELEASE)
RELEASE_LEVELS := fft_lane fft_top $(basename $(notdir $(ECO_CONFIGS)))
RELEASE_CHECKS := check-x check-fault-path check-vt check-scan-shift check-flat-timing check-floorplan-final \
  check-lane-crossing
RELEASE_CHECKS_B0 := check-x-b0 check-fault-path-b0 check-vt-b0 check-scan-shift-b0 check-flat-timing-b0 check-floorplan-final-b0 \
  check-lane-crossing-b0
RELEASE_STEPS := $(addprefix signoff-,$(RELEASE_LEVELS)) $(RELEASE_CHECKS) $(RELEASE_CHECKS_B0) check-fault-reaction handoff
A0_FINALS := fft_lane.final $(TOP_FINAL_TARGET)

.PHONY: release-steps release-step-names $(addprefix release-,$(RELEASE_STEPS))

release-steps: $(addprefix release-,$(RELEASE_STEPS))

release-step-names:
	@echo $(RELEASE_STEPS)

release-signoff-fft_lane: fft_lane.final
release-signoff-fft_top: $(A0_FINALS)
release-signoff-fft_lane_b0: fft_lane_b0.synth fft_lane_b0.final
release-signoff-fft_top_b0: fft_top_b0.synth fft_top_b0.final

$(addprefix release-signoff-,$(RELEASE_LEVELS)): release-signoff-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) signoff-$* signoff run signoff/$*.toml

$(addprefix release-,$(RELEASE_CHECKS)): $(A0_FINALS)

release-check-x release-check-flat-timing release-check-floorplan-final release-check-lane-crossing: release-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) $* $(MAKE) $*

release-check-vt:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) check-vt $(MAKE) check-vt VT_STAGE=final

release-check-fault-path:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) check-fault-path $(MAKE) check-fault-path FAULT_PATH_STAGE=final

release-check-scan-shift:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) check-scan-shift $(MAKE) check-scan-shift SCAN_SHIFT_NETLIST=build/fft_lane/final.v

# Injection runs on the RTL and the final netlists of both revisions
release-check-fault-reaction: eco-rtl $(A0_FINALS) fft_lane_b0.final fft_top_b0.final
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) check-fault-reaction $(MAKE) check-fault-reaction

# The copies are made here without the handoff targets, whose sub-make would look at the finals
# again while other steps read them.
$(addprefix release-,$(RELEASE_CHECKS_B0)): fft_lane_b0.final fft_top_b0.final
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) $(patsubst release-%,%,$@) $(MAKE) $(patsubst release-%,%,$@)

release-handoff: $(A0_FINALS) fft_lane_b0.final fft_top_b0.final
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) handoff sh -c 'python3 flow/scripts/handoff.py A0 $(HANDOFF_KINDS) && python3 flow/scripts/handoff.py B0 $(HANDOFF_KINDS)'

# Flat timing
check-flat-timing:
	python3 flow/scripts/flat_timing.py --out $(CHECKS)/flat_timing

check-flat-timing-b0:
	python3 flow/scripts/flat_timing.py --top-db build/fft_top_b0/final.odb --top-netlist build/fft_top_b0/final.v \
	  --lane-netlist build/fft_lane_b0/final.v --top-spef 'build/fft_top_b0/final.{corner}.spef' \
	  --lane-spef 'build/fft_lane_b0/final.{corner}.spef' --lane-views build/fft_lane_b0/views --out $(CHECKS)/flat_timing_b0

# Floorplan targets on the routed databases
check-floorplan-final:
	status=0; \
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --final || status=1; \
	$(OPENROAD_PYTHON) flow/scripts/top_check_floorplan.py $(TOP)/final.odb || status=1; \
	exit $$status

check-floorplan-final-b0:
	status=0; \
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py --final --revision B0 || status=1; \
	$(OPENROAD_PYTHON) flow/scripts/top_check_floorplan.py build/fft_top_b0/final.odb $(TOP)/reports/floorplan_mouth.txt || status=1; \
	exit $$status

# Hand-off views of both revisions, copied with their manifest into build/handoff/REVISION/LEVEL/.
# B0 takes the ECO finals, which run on the A0 finals.
HANDOFF_KINDS := gds lef lib netlist spef sdc
HANDOFF_A0_TARGETS := $(addprefix handoff-a0.,$(HANDOFF_KINDS))
HANDOFF_B0_TARGETS := $(addprefix handoff-b0.,$(HANDOFF_KINDS))

.PHONY: handoff handoff-a0 handoff-b0 $(addprefix handoff.,$(HANDOFF_KINDS)) $(HANDOFF_A0_TARGETS) $(HANDOFF_B0_TARGETS)

handoff: handoff-a0 handoff-b0

handoff-a0: fft_lane.final $(TOP_FINAL_TARGET)
	python3 flow/scripts/handoff.py A0 $(HANDOFF_KINDS)

handoff-b0: fft_lane_b0.final fft_top_b0.final
	python3 flow/scripts/handoff.py B0 $(HANDOFF_KINDS)

# One kind of view
handoff-a0.gds handoff-a0.netlist handoff-a0.spef: fft_lane.final $(TOP_FINAL_TARGET)
handoff-a0.lef handoff-a0.lib: fft_lane.final
handoff-b0.gds handoff-b0.netlist handoff-b0.spef: fft_lane_b0.final fft_top_b0.final
handoff-b0.lef handoff-b0.lib: fft_lane_b0.final

$(HANDOFF_A0_TARGETS): handoff-a0.%:
	python3 flow/scripts/handoff.py A0 $*

$(HANDOFF_B0_TARGETS): handoff-b0.%:
	python3 flow/scripts/handoff.py B0 $*

$(addprefix handoff.,$(HANDOFF_KINDS)): handoff.%: handoff-a0.% handoff-b0.%
