# Checks that run on every landing
# Revision D0 is the design in development, and CI places its lane. A0, B0 and C0 are released, and
# make signoff and make signoff-c0 rebuild their flows in full; here their RTL-level groups still run,
# so that a change to a shared file shows at once. D0's lane RTL is C0's, so C0's lane coverage and
# mutants stand for both, and D0's top has its own.

# D0's stages, which CI builds
-include flow/d0.mk

.PHONY: ci ci-steps

# The steps run side by side in one make. Make does not favour the C0 flow when a job slot frees, so
# there are slots for every step that can run at once, and the flow never waits for one. Each step's
# output comes in one block, and the list at the end names every step that failed.
CI_JOBS ?= 12
CI_LOG := build/ci/make.log

# The top is not placed in CI. It is synthesized against the views of the scan-stitched lane, which
# give its synthesis the same pins, and its netlist is held to its constraints.
CI_TOP_D0 = TOP_D0_VIEWS=$(LANE_D0_SCAN_VIEWS) TOP_D0_VIEW_STAGE=fft_lane_d0.scan_views

# pytest exits 5 when it finds no test, which fails the recipe like any other error.
ci:
	python3 designs/update.py --check
	python3 designs/update_d0.py --check
	python3 -m pytest -q model
	@mkdir -p $(dir $(CI_LOG))
	$(MAKE) --jobs=$(CI_JOBS) --output-sync=target --keep-going --no-print-directory ci-steps $(CI_TOP_D0) 2>&1 | tee $(CI_LOG) \
	  || { echo "make ci: failed steps"; grep -F '***' $(CI_LOG); exit 1; }

CI_RELEASED := fft_lane fft_top fft_lane_b0 fft_top_b0 fft_top_c0

# The runs of D0's mends pass on D0's RTL and fail on C0's, which still has the faults.
CI_D0_BENCH := check-d0-bench check-d0-bench-c0 check-d0-bench-w20 check-d0-bench-w20-c0

ci-steps: ci-early.fft_top_d0 ci-d0.fft_top_d0 ci-c0.fft_lane_c0 check-fault-reaction-c0 check-c0-units check-x-c0 \
  $(addprefix ci-bench.,$(CI_RELEASED)) $(addprefix ci-lock.,fft_lane_d0 fft_top_d0) fft_lane_d0.check ci-early.fft_lane_d0 \
  ci-fault-path-d0 check-x-d0 check-fault-reaction-d0 $(CI_D0_BENCH)

# Verilator's make, started by the unit compares, would join our job server and fill every free
# slot with compiles.
check-c0-units: MAKEFLAGS :=

# Sign-off runs
# Each run has a fixed number of cores. With the four threads of the C0 flow, the steps that can run
# together then stay near the 15 cores of the CI machine, because an overloaded machine can time out
# a mutant's run or proof. The early runs come when little else is left, and take six cores, one for
# each mode and corner. They write to folders of their own, since a run empties its folder and the
# same level's mutant run may still be going.
CI_BENCH_CORES := 1
CI_MUTANT_CORES := 3
CI_EARLY_CORES := 6

.PHONY: $(addprefix ci-bench.,$(CI_RELEASED)) ci-c0.fft_lane_c0 ci-d0.fft_top_d0 $(addprefix ci-lock.,fft_lane_d0 fft_top_d0) \
  ci-early.fft_lane_d0 ci-early.fft_top_d0 ci-fault-path-d0

# Every step that reads build/eco/rtl_b0 or build/c0/rtl waits for c0-rtl, which empties its folder.
$(addprefix ci-bench.,$(CI_RELEASED)): ci-bench.%: c0-rtl
	signoff run -j $(CI_BENCH_CORES) signoff/$*.toml --only lock,design,bench

ci-c0.fft_lane_c0: ci-c0.%: c0-rtl
	signoff run -j $(CI_MUTANT_CORES) signoff/$*.toml --only lock,design,bench,coverage,mutants

ci-d0.fft_top_d0: d0-rtl
	signoff run -j $(CI_MUTANT_CORES) signoff/fft_top_d0.toml --out build/signoff/fft_top_d0_rtl \
	  --only lock,design,bench,coverage,mutants

$(addprefix ci-lock.,fft_lane_d0 fft_top_d0): ci-lock.%: d0-rtl
	signoff run -j $(CI_BENCH_CORES) signoff/$*.toml --out build/signoff/$*_lock --only lock,design

ci-early.fft_lane_d0: fft_lane_d0.scan
	signoff run -j $(CI_EARLY_CORES) signoff/fft_lane_d0.toml --out build/signoff/fft_lane_d0_early --early $(LANE_D0)/scan.odb

ci-early.fft_top_d0: fft_top_d0.synth
	signoff run -j $(CI_EARLY_CORES) signoff/fft_top_d0.toml --out build/signoff/fft_top_d0_early --early $(TOP_D0)/synth.v \
	  -D lane_views=$(LANE_D0_SCAN_VIEWS)

# Fault-path count on both synthesized netlists
ci-fault-path-d0: fft_lane_d0.synth fft_top_d0.synth
	$(MAKE) --no-print-directory check-fault-path-d0
