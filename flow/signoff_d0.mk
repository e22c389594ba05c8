# Sign-off of revision D0: both levels rebuilt to GDS, their sign-off runs, every own check and the hand-off views

RELEASE_D0_LEVELS := fft_lane_d0 fft_top_d0
RELEASE_D0_CHECKS := check-x-d0 check-units-d0 check-fault-path-d0 check-vt-d0 check-scan-shift-d0 check-flat-timing-d0 \
  check-floorplan-final-d0 check-lane-crossing-d0 check-fault-reaction-d0

# Testbench runs of D0 that join the release. They read the RTL only. The list must be set before this
# file is read, since the step rules below are made from it.
RELEASE_D0_BENCH ?=

RELEASE_D0_STEPS := $(addprefix signoff-,$(RELEASE_D0_LEVELS)) $(RELEASE_D0_CHECKS) $(RELEASE_D0_BENCH) handoff-d0
D0_FINALS := fft_lane_d0.final fft_top_d0.final

.PHONY: signoff-d0 release-steps-d0 release-step-names-d0 handoff-d0 $(addprefix release-,$(RELEASE_D0_STEPS))

signoff-d0:
	SIGNOFF_LOGS=build/signoff_run_d0 SIGNOFF_STEPS=release-steps-d0 bash flow/scripts/signoff.sh

release-steps-d0: $(addprefix release-,$(RELEASE_D0_STEPS))

release-step-names-d0:
	@echo $(RELEASE_D0_STEPS)

# make signoff takes D0's steps beside those of A0, B0 and C0. This file is read before flow/signoff.mk
# sets the list of steps, so the names are added where make signoff reads them.
release-step-names: RELEASE_STEPS += $(RELEASE_D0_STEPS)
release-steps: release-steps-d0

release-signoff-fft_lane_d0: fft_lane_d0.final
# The top's levels check and its power read the lane's own run, which empties its folder when it
# starts, so the top waits for it. Run beside it, the top failed levels and read 58.5 mW without
# the lanes.
release-signoff-fft_top_d0: $(D0_FINALS) release-signoff-fft_lane_d0

$(addprefix release-signoff-,$(RELEASE_D0_LEVELS)): release-signoff-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) signoff-$* signoff run signoff/$*.toml

# The checks read the final databases and netlists, the fault path and the Vt share included.
release-check-x-d0 release-check-units-d0 $(addprefix release-,$(RELEASE_D0_BENCH)): d0-rtl

$(addprefix release-,$(filter-out check-x-d0 check-units-d0,$(RELEASE_D0_CHECKS))): $(D0_FINALS)

$(addprefix release-,$(RELEASE_D0_CHECKS) $(RELEASE_D0_BENCH)): release-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) $* $(MAKE) $* D0_CHECK_STAGE=final D0_FAULT_PATH_STAGE=final D0_VT_STAGE=final \
	  D0_FAULT_REACTION_RUNS="rtl-d0 netlist-d0" D0_BENCH_TOP_STAGE=final D0_BENCH_LANE_STAGE=final

# Hand-off views of D0, beside those of the released revisions
handoff-d0: $(D0_FINALS)
	python3 flow/scripts/handoff.py D0 $(HANDOFF_KINDS)

handoff: handoff-d0

release-handoff-d0: $(D0_FINALS)
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) handoff-d0 python3 flow/scripts/handoff.py D0 $(HANDOFF_KINDS)
