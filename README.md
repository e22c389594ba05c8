# Norbergite-FFT

Norbergite-FFT is one of the two residue-checked Doppler datapaths of an
ASIL-D 4D imaging-radar processor, built in ASAP7 for 1.06 GHz. Four hardened
lanes (`fft_lane`) each transform one virtual channel's 256 chirps per range
bin with a 256-point radix-2⁴ single-path delay-feedback FFT and square the
result. The top level (`fft_top`) adds the lanes, integrates power over four
passes in ping-pong register-file banks, runs cell-averaging CFAR along
Doppler and queues detections behind a 64-bit valid/ready port. Every adder,
multiplier, rounding, memory word and CFAR sum carries a modulo-3 residue,
and any mismatch reaches the 8-bit fault code within 6 core cycles.

![placed fft_top](runs/fft_top_place.png)

The picture is the placed top: four lanes (orange) in mirrored pairs on the
west, the foot with its logic and five register files in the south-east, and
the notch left empty for the safety island. The placed lane is in
[runs/](runs/README.rst).

## Targets and results

Figures come from commits `061fd11` (placement) and `f04f170` (the lane's
clock tree), and the runs named beside them.
Nothing here is signed off yet: routing, extraction and the full sign-off run
have not been made.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, WNS >= 0 | placed, ideal clock: lane WNS -4.3 ps (TNS -11.9 ps), top +87.9 ps | runs/lane_placement.rst, runs/top_placement.rst |
| placed timing before RTL freeze | within 47 ps | lane -4.3 ps (-1.9 ps after its clock tree), top +87.9 ps | runs/lane_placement.rst, runs/lane_cts_route.rst, runs/top_placement.rst |
| hold at SS and FF | >= 0 | lane after its clock tree: SS +11.8 ps, FF +6.9 ps; top placed at SS +16.5 ps | runs/lane_cts_route.rst, runs/top_placement.rst |
| throughput | one range bin every 1,024 cycles | 1,024 (`FIGURE range_bin_cycles`) | bench `+test=workload` |
| fault reaction | within 6 cycles | worst 4 register stages from a lane checker, 3 from a top checker | `make check-fault-path` |
| SLVT share | at most 25% of cells | placed: lane 0.2%, top 0%; lane after its clock tree 0.6% | `make check-vt`, runs/lane_cts_route.rst |
| lane utilization | 46% at RTL freeze | 43.1% placed (taps and macros counted) | runs/lane_placement.rst |
| channels between lanes | at most 12 um | 11.88 um (0-1 and 2-3), gap 1-2 2.16 um | runs/top_placement.rst |
| notch of the L | about 30% of the box | 30.0% | runs/top_placement.rst |
| routing layers | lane M1-M6, top M1-M7 | set in the flow; the lane is globally routed with no overflow, detailed routing not finished | runs/lane_cts_route.rst |
| static IR drop | 0.8% lane, 1.2% top | not analysed | |
| size | lane about 25,000, top about 12,000 cells | lane 48,493, top 22,842 (synthesis) | runs/lane_synthesis.rst |
| bench | all runs pass | 9 of 9 on the RTL | runs/signoff_trial.rst |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels, three survivors at the top | runs/signoff_trial.rst |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact model (`model/`), the full RTL at `BF_WIDTH` 17
(`rtl/`), the testbench and its cases (`tb/`, `tests/cases/`), constraints
for both levels and modes (`constraints/`), and the flow through placement
for both levels (`flow/`, `Makefile`).

Also closed: the lane's scan chains (four chains, shifted in simulation)
and its clock tree, and the project's own checks of the four-state outputs
after reset (`make check-x`), the fault-path stages (`make check-fault-path`),
the SLVT share (`make check-vt`) and the lane's scan shift
(`make check-scan-shift`). Each was seen to fail on a bad input.

Open:

- Detailed routing, GDS, extraction and a whole sign-off run at both levels.
  The lane's first detailed route was stopped at 11,625 router markers.
  Nothing is signed off.
- The top's clock tree and scan chains. Until the lane's placed database
  used by CI carries stitched chains, the lane's early run keeps one open
  item (`signoff/pending`).
- The lane's combining stages still depend on setup repair at placement;
  the RTL fix (residue tree from the registered sum) is not made.
- Three surviving mutants at the top want better tests. One of them shows
  that a dead checker goes unnoticed while another checker of its class
  fires in the same cycle of an injection.
- Coverage, flat timing across the levels and the IR-drop figures are not
  run.
- RTL freeze has not been declared.
- The lane is about twice the planned size (see `runs/lane_synthesis.rst`).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,mutants`
at both levels, the lane's flow through placement with its gates, the early
sign-off runs of both levels and the floorplan checks. `.ci/run` from a
clean clone of commit `c8aff11` passed in 36 minutes on 15 cores, with an
empty home folder. Single stages are `make fft_lane.synth`,
`fft_lane.floorplan`, `fft_lane.place`, `fft_lane.views`, `fft_lane.scan`,
`fft_lane.cts`, `fft_lane.route`, `fft_lane.final`, `fft_top.synth`,
`fft_top.floorplan`, `fft_top.place` and `fft_top.check`; results go to
`build/`, and a stage is redone only when the content of its inputs changes.

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
