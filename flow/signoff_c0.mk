# Sign-off of revision C0: both levels rebuilt to GDS, their sign-off runs, every own check and the hand-off views

RELEASE_C0_LEVELS := fft_lane_c0 fft_top_c0
RELEASE_C0_CHECKS := check-x-c0 check-c0-units check-fault-path-c0 check-vt-c0 check-scan-shift-c0 check-flat-timing-c0 \
  check-floorplan-final-c0 check-lane-crossing-c0 check-fault-reaction-c0
RELEASE_C0_STEPS := $(addprefix signoff-,$(RELEASE_C0_LEVELS)) $(RELEASE_C0_CHECKS) handoff-c0
C0_FINALS := fft_lane_c0.final fft_top_c0.final

.PHONY: signoff-c0 release-steps-c0 release-step-names-c0 handoff-c0 $(addprefix release-,$(RELEASE_C0_STEPS))

signoff-c0:
	SIGNOFF_LOGS=build/signoff_run_c0 SIGNOFF_STEPS=release-steps-c0 bash flow/scripts/signoff.sh

release-steps-c0: $(addprefix release-,$(RELEASE_C0_STEPS))

release-step-names-c0:
	@echo $(RELEASE_C0_STEPS)

# make signoff takes C0's steps beside those of A0 and B0.
RELEASE_STEPS += $(RELEASE_C0_STEPS)
release-steps: release-steps-c0

release-signoff-fft_lane_c0: fft_lane_c0.final
release-signoff-fft_top_c0: $(C0_FINALS)

$(addprefix release-signoff-,$(RELEASE_C0_LEVELS)): release-signoff-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) signoff-$* signoff run signoff/$*.toml

# The checks read the final databases and netlists, the fault path and the Vt share included.
release-check-x-c0 release-check-c0-units: c0-rtl

$(addprefix release-,$(filter-out check-x-c0 check-c0-units,$(RELEASE_C0_CHECKS))): $(C0_FINALS)

$(addprefix release-,$(RELEASE_C0_CHECKS)): release-%:
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) $* $(MAKE) $* C0_CHECK_STAGE=final C0_FAULT_PATH_STAGE=final C0_VT_STAGE=final \
	  C0_FAULT_REACTION_RUNS="rtl-c0 netlist-c0"

# Hand-off views of C0, beside those of A0 and B0
handoff-c0: $(C0_FINALS)
	python3 flow/scripts/handoff.py C0 $(HANDOFF_KINDS)

handoff: handoff-c0

release-handoff-c0: $(C0_FINALS)
	@mkdir -p $(RELEASE)
	$(RELEASE_STEP) handoff-c0 python3 flow/scripts/handoff.py C0 $(HANDOFF_KINDS)
