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

The picture is the routed top on the frozen RTL (`make fft_top.final` at
`5fbd8af`): four lanes in mirrored pairs on the west, the foot with its
logic and five register files in the south-east, and the notch left empty
for the safety island. The routed lane is in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `0a2192c`. After it, an RTL change needs a reason
from a report, a review or a failing test. The last changes before the
freeze came from a second review of the plan (rows 17 to 22 of
`doc/design_review.rst`) and from one bench run: flow control drains a cube
only while the next one is absent, node 0 refuses writes to a busy
handshake, and an injection that waits through a core reset is taken only
once the lanes are out of reset.

## Targets and results

The lane is signed off: its whole sign-off run on its routed database reads
SIGNOFF PASS (at `50e5cf8`, on the lane built from `6cced7b`). The top is
routed to GDS on the frozen RTL and has a whole sign-off run, which fails on
timing and on one drc rule: the top's nets cross the lanes through the gaps
of the lanes' own wiring instead of on M7 (`runs/top_route.rst`). Figures
come from the commits and runs named beside them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, WNS >= 0 | lane routed and extracted, after two timing ECO rounds: +19.0 ps; top routed: -435.3 ps | runs/lane_route.rst, runs/top_route.rst |
| hold at SS and FF | >= 0 | lane: +25.2 ps SS, +6.5 ps FF; top routed: -158.7 ps SS, -207.7 ps FF | runs/lane_route.rst, runs/top_route.rst |
| flat timing across the levels | WNS >= 0 at every corner and mode | setup -435.2 ps at SS; hold -175.4 ps at SS and -207.7 ps at FF, -200.6 ps through a lane's pins | `make check-flat-timing`, runs/top_route.rst |
| sign-off | SIGNOFF PASS at every level | lane: PASS; top: SIGNOFF FAIL on slack, electrical, clocks and drc; ir, routing, lvs, power, levels, mutants and coverage pass (`5fbd8af`) | runs/lane_route.rst, runs/top_route.rst |
| throughput | one range bin every 1,024 cycles | 1,024 within a cube and across back-to-back cubes | bench `workload`, `cubes` |
| fault reaction | within 6 cycles | worst 4 register stages from a lane checker, 3 from a top checker | `make check-fault-path` |
| SLVT share | at most 25% of cells | lane routed 1.2%; top routed 0.1% | runs/lane_route.rst, runs/top_route.rst |
| lane utilization | 46% at RTL freeze | 45% routed (taps and macros counted) | runs/lane_route.rst |
| channels between lanes | at most 12 um | 11.88 um (0-1 and 2-3), gap 1-2 2.16 um | runs/top_placement.rst |
| notch of the L | about 30% of the box | 30.0% | runs/top_placement.rst |
| routing layers | lane M1-M6, top M1-M7 | lane on M2-M6 and top on M2-M7, no router marker at either level | runs/lane_route.rst, runs/top_route.rst |
| static IR drop | 0.8% lane, 1.2% top | lane 0.43% VDD, 0.68% VSS; top 0.80% VDD, 0.88% VSS (sign-off ir, both pass) | runs/lane_route.rst, runs/top_route.rst |
| power at TT (a record; the requirements set no budget) | | lane 50.8 mW; top 262 mW with its four lanes | runs/signoff.csv |
| size | lane about 25,000, top about 12,000 cells | lane 48,493 and top 22,189 at synthesis; lane 51,234 and top 30,445 routed | runs/lane_route.rst, runs/top_route.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the whole sign-off runs of both levels |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20 (at `2b599d0`); top 29 and 20 | whole sign-off runs |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`), the bit-exact model (`model/`), the full RTL at `BF_WIDTH` 17
(`rtl/`), the testbench with its ten runs and cases (`tb/`, `tests/cases/`),
constraints for both levels and modes (`constraints/`), and the flow of both
levels to GDS (`flow/`, `Makefile`). The lane is routed with no router
marker, repaired by two scripted timing ECO rounds, streamed to GDS, has its
routed LEF and a Liberty view for each corner, each written in a session of
its own, and is signed off. The power grids of both levels pass sign-off's
static drop: the register files have their own dense M5 straps, the top's M7
straps stand 2.7 um apart, and no top cell or row lies within a register
file's halo.

The project's own checks, each seen to fail on a bad input, are the
four-state outputs after reset (`make check-x`), the fault-path stages
(`make check-fault-path`), the SLVT share (`make check-vt`), the scan shift
through every lane chain (`make check-scan-shift`), the floorplan targets
(`flow/scripts/check_floorplan.py`) and flat timing across the levels
(`make check-flat-timing`). Static IR drop is judged by the sign-off command
itself, at each level against its share in that level's limits file;
`flow/scripts/drop_probe.tcl` is only the estimate that chose the grids.

Open:

- The top's timing. Its global route uses the gaps in the routed lane's
  abstract, so the crossing nets and the clock trunk run on M3 and M5
  through the lanes instead of on M7: setup -435.3 ps, hold -207.7 ps, 21
  pins over the slew limit, and port registers up to 116 ps from their mean
  against 47 ps. Taking M2 to M6 away from the global router over the lanes
  gave 3,400 to 4,800 overflows on M7 whatever the strap pitch, falling to
  604 as the blocked regions pulled back from the lanes' edges; the cause at
  those edges is not found. These misses are the `fft_top` rows of `signoff/pending`.
- The top's timing ECO: its incremental global route stops on the same
  congestion (GRT-0232), so the final database is the detailed route's.
- The lane's VSS drop of 0.68% sits in the halo of its 128x64 register file,
  0.12 points under its share; the top blocks and cuts the rows in its
  register files' halos, and the lane does not yet.
- One mutant at the top survives (29 of 30 caught): a lane checker that no
  test at the ports can isolate, because an injection inverts every checker
  of its class that compares in the same cycle (`tb/README.rst`).
- 1,478 `M4.W.3` markers in the top's GDS over the lanes' register files,
  which the lane's own run on the same GDS does not have. Their size is
  that of the M4 pads of the register-file grid's bar vias (0.216 by
  0.096 um, four times M4's width), so the grid of `6cced7b` needs vias
  with legal pads.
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
`.ci/run` from a clean clone of commit `5fbd8af` passed in 24 minutes
with an empty home folder; the commits after it change only records,
documents and `signoff/pending`.

`make signoff` rebuilds every level to GDS, runs `signoff` on each and every
own check, and passes only when each level reads SIGNOFF PASS. `make handoff`
copies the GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest into
`build/handoff/`. Single stages are `make fft_lane.synth` to
`fft_lane.final` (through `fft_lane.groute`, `fft_lane.route`,
`fft_lane.timing_eco` and `fft_lane.timing_eco2`) and `fft_top.synth` to
`fft_top.final`; results go to `build/`, and a stage is redone only when the
content of its inputs changes. `fft_top.final` takes the detailed route's
database for now (`TOP_FINAL_SOURCE=route`), since the top's timing ECO
stops in its incremental global route; `TOP_BUILD_VIEWS` lets the top's
stages up to detailed routing take interim lane views.

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD with OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
