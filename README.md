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

![routed fft_top](runs/fft_top_final.png)

The picture is the first routed top, on the netlist before RTL freeze: four
lanes in mirrored pairs on the west, the foot with its logic and five
register files in the south-east, and the notch left empty for the safety
island. The routed lane is in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `0a2192c`. After it, an RTL change needs a reason
from a report, a review or a failing test. The last changes before the
freeze came from a second review of the plan (rows 17 to 22 of
`doc/design_review.rst`) and from one bench run: flow control drains a cube
only while the next one is absent, node 0 refuses writes to a busy
handshake, and an injection that waits through a core reset is taken only
once the lanes are out of reset.

## Targets and results

Nothing is signed off. The lane's whole sign-off run on its routed database
passes every group but static IR drop; the top's run on the frozen RTL has
not been made. Figures come
from the commits and runs named beside them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, WNS >= 0 | lane routed and extracted, after two timing ECO rounds: +19.1 ps (sign-off slack passes in both modes); top, first routing before freeze: -41.7 ps | runs/lane_route.rst, runs/top_route.rst |
| hold at SS and FF | >= 0 | lane: +26.0 ps SS, +5.6 ps FF; top, first routing: -27.2 ps SS, -17.7 ps FF | runs/lane_route.rst, runs/top_route.rst |
| sign-off | SIGNOFF PASS at every level | lane: every group passes but ir, which is open (`0150d7b`); top: no whole run on the frozen RTL | runs/lane_route.rst |
| throughput | one range bin every 1,024 cycles | 1,024 within a cube and across back-to-back cubes | bench `workload`, `cubes` |
| fault reaction | within 6 cycles | worst 4 register stages from a lane checker, 3 from a top checker | `make check-fault-path` |
| SLVT share | at most 25% of cells | lane routed 1.1%; top placed 0% | runs/lane_route.rst, `make check-vt` |
| lane utilization | 46% at RTL freeze | 45% routed (taps and macros counted) | runs/lane_route.rst |
| channels between lanes | at most 12 um | 11.88 um (0-1 and 2-3), gap 1-2 2.16 um | runs/top_placement.rst |
| notch of the L | about 30% of the box | 30.0% | runs/top_placement.rst |
| routing layers | lane M1-M6, top M1-M7 | lane routed on M2-M6 with no router marker | runs/lane_route.rst |
| static IR drop | 0.8% lane, 1.2% top | lane 3.69% VDD, 3.64% VSS at the 32x46 register file (sign-off ir, fails); top not run | runs/lane_route.rst |
| size | lane about 25,000, top about 12,000 cells | lane 48,493 and top 22,487 at synthesis, lane 51,234 routed | runs/lane_synthesis.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage` at `2b599d0` |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20, top 29 and 20 | `signoff --only mutants` at `2b599d0` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact model (`model/`), the full RTL at `BF_WIDTH` 17
(`rtl/`), the testbench with its ten runs and cases (`tb/`, `tests/cases/`),
constraints for both levels and modes (`constraints/`), and the flow of both
levels through routing (`flow/`, `Makefile`). The lane is routed with no
router marker, repaired by two scripted timing ECO rounds, streamed to GDS,
and has its routed LEF and a Liberty view for each corner, each written in a
session of its own.

The project's own checks, each seen to fail on a bad input, are the
four-state outputs after reset (`make check-x`), the fault-path stages
(`make check-fault-path`), the SLVT share (`make check-vt`), the scan shift
through every lane chain (`make check-scan-shift`), the floorplan targets
(`flow/scripts/check_floorplan.py`) and flat timing across the levels
(`make check-flat-timing`). Static IR drop is judged by the sign-off command
itself, at each level against its share in that level's limits file.

Open:

- The top on the frozen RTL is placed and has its clock trees, but its
  routing had not finished when this was written (global routing left 136
  overflows on M4, M5 and M7 over the lanes). Its first routing, on the
  netlist before the freeze, is the one in `runs/top_route.rst`, and the
  `fft_top` rows of `signoff/pending` carry its misses.
- The lane's static IR drop, 3.69% against its 0.8% share at the 32x46
  register file. The grid over the register files needs more straps and
  vias, which means a new floorplan and route. It stands in `signoff/pending`.
- Flat timing has not run on final databases of both levels, and the top has
  no sign-off run with every group.
- One mutant at the top survives: a lane checker that no test at the ports
  can isolate, because an injection inverts every checker of its class that
  compares in the same cycle (`tb/README.rst`).
- The lane is about twice the planned size (`runs/lane_synthesis.rst`), and
  its combining stages still rely on repair at placement.
- The ECO revisions (B0) are not built, so `make signoff` fails on their
  missing configurations.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
placement and scan stitching with its gates, the early sign-off runs of both
levels, the four-state check, the fault-path count and the floorplan checks.
`.ci/run` from a clean clone of commit `f407c71` passed in 35 minutes
with an empty home folder.

`make signoff` rebuilds every level to GDS, runs `signoff` on each and every
own check, and passes only when each level reads SIGNOFF PASS. `make handoff`
copies the GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest into
`build/handoff/`. Single stages are `make fft_lane.synth` to
`fft_lane.final` (through `fft_lane.groute`, `fft_lane.route`,
`fft_lane.timing_eco` and `fft_lane.timing_eco2`) and `fft_top.synth` to
`fft_top.final`; results go to `build/`, and a stage is redone only when the
content of its inputs changes.

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD with OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
