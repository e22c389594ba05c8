# Testbench runs of revision D0's mends, on D0's RTL and netlists and on C0's RTL

.PHONY: check-d0-bench check-d0-bench-c0 check-d0-bench-w20 check-d0-bench-w20-c0 check-d0-bench-gates

D0_BENCH_WORK ?= build/checks/d0_bench
D0_BENCH = python3 tests/d0_bench.py

# Core reset pulses of one and two cycles, then INJECT and FAULT_CLEAR first after a ring reset, each
# alone and all in one run
D0_BENCH_PARTS := pulse1 pulse2 inject clear all
D0_BENCH_RUNS = $(foreach part,$(D0_BENCH_PARTS),"+test=after_reset +part=$(part) +revision=B0")

# BF_WIDTH 20 against the model at W = 20
D0_BENCH_WIDE_RUNS = "+test=workload +revision=B0" "+test=corners +verilator+rand+reset+2 +verilator+seed+5 +revision=B0" \
  "+test=eco +revision=B0"

check-d0-bench: build/d0/rtl/applied
	$(D0_BENCH) --design designs/fft_top_d0.json --work $(D0_BENCH_WORK)/rtl_d0 $(D0_BENCH_RUNS)

# Every run must stop on BENCH FAIL or on the design's own assertion.
check-d0-bench-c0: build/c0/rtl/applied
	$(D0_BENCH) --design designs/fft_top_c0.json --expect fail --work $(D0_BENCH_WORK)/rtl_c0 $(D0_BENCH_RUNS)

check-d0-bench-w20: build/d0/rtl/applied
	$(D0_BENCH) --design designs/fft_top_d0.json --width 20 --work $(D0_BENCH_WORK)/rtl_d0_w20 $(D0_BENCH_WIDE_RUNS)

check-d0-bench-w20-c0: build/c0/rtl/applied
	$(D0_BENCH) --design designs/fft_top_c0.json --width 20 --expect fail --work $(D0_BENCH_WORK)/rtl_c0_w20 \
	  $(D0_BENCH_WIDE_RUNS)

# The same cases on D0's netlists. The top's stage may be synth or a later one (final), and the lane's
# synth, place or final, of which place and final carry the scan flops.
D0_BENCH_TOP_STAGE ?= synth
D0_BENCH_LANE_STAGE ?= synth

check-d0-bench-gates:
	$(D0_BENCH) --lane-netlist $(LANE_D0)/$(D0_BENCH_LANE_STAGE).v --top-netlist $(TOP_D0)/$(D0_BENCH_TOP_STAGE).v \
	  --work $(D0_BENCH_WORK)/gates_$(D0_BENCH_LANE_STAGE)_$(D0_BENCH_TOP_STAGE) $(D0_BENCH_RUNS)
