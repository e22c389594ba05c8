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

The picture is the routed top (`make fft_top.final` at `cb3bd64`): the four
lanes two by two in the long leg along the south edge, the channel between
them with the lane registers and power sum at the column gap, the short leg
on the west with the top's logic, its banks and FIFO and every port, and the
notch left empty for the safety island. The routed lane is in
[runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit `0a2192c`. After it, an RTL change needs a reason
from a report, a review or a failing test. The last changes before the
freeze came from a second review of the plan (rows 17 to 22 of
`doc/design_review.rst`) and from one bench run: flow control drains a cube
only while the next one is absent, node 0 refuses writes to a busy
handshake, and an injection that waits through a core reset is taken only
once the lanes are out of reset.

## Targets and results

Revision A0 is signed off at both levels. The lane's whole sign-off run on
its rebuilt routed database reads SIGNOFF PASS (at `85f45aa`), and so does the
top's on the floorplan of the specification's Floorplan section, with the
four lanes two by two around one channel (at `a607ef8`, `runs/top_channel.rst`).
Flat timing across the levels passes. Revision B0 is not signed off.
Figures come from the commits and runs named beside them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, WNS >= 0 | lane +19.0 ps; top +8.6 ps | runs/lane_route.rst, runs/top_channel.rst |
| hold at SS and FF | >= 0 | lane +25.2 ps SS, +6.5 ps FF; top +1.3 ps at sign-off's worst corner (flat: +10.3 ps SS, +6.3 ps FF) | runs/lane_route.rst, runs/top_channel.rst |
| flat timing across the levels | WNS >= 0 at every corner and mode | passes in both modes at SS and FF: func setup +8.6 ps at SS, hold +10.3 ps at SS and +6.3 ps at FF; +6.3 ps through a lane's pins (at `a607ef8`) | `make check-flat-timing`, runs/top_channel.rst |
| sign-off | SIGNOFF PASS at every level | lane: PASS (29 groups); top: PASS (29 groups, at `a607ef8`) | runs/lane_route.rst, runs/top_channel.rst |
| outline | lane 16,840 um2, top box 125,000 um2 (locked goals) | lane 182.36 x 92.34 um (16,839 um2); top 413.42 x 299.97 um (124,015 um2) | runs/top_channel.rst |
| channel between the lane rows | at most 12 um | 11.88 um; columns 2.12 um apart | runs/top_channel.rst |
| notch of the L | about 30% of the box | 30.0% | runs/top_channel.rst |
| mouth of the channel | nets within the router's free tracks | 328 nets on 529 free tracks (62%), 226 long ones on 310 M4/M6 tracks (73%); no global-route overflow | runs/top_channel.rst |
| top signals over the lanes | none below M7 | 0 um on M1 to M6 inside all four lanes (`make check-lane-crossing`) | runs/top_channel.rst |
| throughput | one range bin every 1,024 cycles | 1,024 within a cube and across back-to-back cubes | bench `workload`, `cubes` |
| fault reaction | within 6 cycles | worst 4 register stages from a lane checker, 3 from a top checker | `make check-fault-path` |
| SLVT share | at most 25% of cells | lane routed 1.2%; top routed 0.7% (28,903 cells) | runs/lane_route.rst |
| static IR drop | 0.8% lane, 1.2% top | lane 0.46% VDD, 0.68% VSS; top 0.88% VDD, 0.94% VSS (at `a607ef8`) | runs/lane_route.rst, runs/top_channel.rst |
| power at TT (a record; the requirements set no budget) | | lane 50.8 mW; top 262 mW with its four lanes | runs/signoff.csv |
| size | lane about 25,000, top about 12,000 cells | lane 48,493 and top 22,189 at synthesis (the specification's size table) | doc/specification.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the whole sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20; top 29 and 20 (the survivor cannot be isolated at the ports, `tb/README.rst`) | whole sign-off runs |
| ECO A and B (revision B0) | about 120 gates; about 100 gates and up to 4 flops | RTL patches, model and bench done; ECO A scripted: 160 cells, 0 moved, frozen and equiv pass on the previous A0 lane; ECO B scripted, not yet signed off | eco/README.rst, tb/README.rst |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`, with the rows F1 to F3 of the floorplan review), the bit-exact model
(`model/`, with revision B0), the full RTL at `BF_WIDTH` 17 (`rtl/`), the
ECO patches (`eco/`), the testbench with its runs and cases (`tb/`,
`tests/cases/`), constraints for both levels and modes (`constraints/`), and
the flow of both levels to GDS (`flow/`, `Makefile`). The lane is rebuilt
from committed scripts with one-row register-file vias, and `make
fft_lane.final` from an empty build folder reproduces the database that
reads SIGNOFF PASS. The top stands on the new floorplan: the lanes' abstract
blocks M1 to M6, no top wire runs inside a lane, global routing has no
overflow, the timing ECO completes as scripted stages, and `M4.W.3`, the
port-register skew and the static drop pass.

The project's own checks, each seen to fail on a bad input, are the
four-state outputs after reset (`make check-x`), the fault-path stages
(`make check-fault-path`), the SLVT share (`make check-vt`), the scan shift
through all 24 chains in both clocks (`make check-scan-shift`), the floorplan
targets (`flow/scripts/check_floorplan.py`, `flow/scripts/top_check_floorplan.py`,
with the mouth's nets against the router's tracks), the top's wire inside
the lanes (`make check-lane-crossing`) and flat timing across the levels
(`make check-flat-timing`). Static IR drop is judged by the sign-off command
itself; `flow/scripts/drop_probe.tcl` is only an estimate.

Open:

- Revision B0 (issue 10). The ECO patches, model, bench and directed tests
  are done, and both physical ECO scripts and B0 sign-off configurations
  exist. ECO A passed frozen, equiv and the layout checks on the previous A0
  lane, at 160 cells against the estimate of 120. ECO B (274 patch cells plus
  hold buffers, 310 added against about 100) passed frozen, equiv and
  routing on the previous A0 top, but slowed seven lead/trail sum registers
  there (worst -19.8 ps); its script now takes each input behind the
  existing buffer, which is checked only through placement. Neither has been run on the final A0 databases, so
  there is no B0 sign-off run, and `make signoff` cannot pass yet. The
  fault-reaction runs on both revisions' netlists, the B0 hand-off views and
  release 1.0 are open too.
- ECO B's comparator is covered by no residue check: a wrong comparison
  selects a value and residue that agree (`eco/README.rst`).
- The port budgets' reference register. On the same database and parasitics
  our one-corner timing sessions take a register 31 ps later at FF than
  sign-off's own session does, for a reason not found. The top's hold round
  covers the difference with 45 ps of extra hold uncertainty on the 721 input
  port registers (190 hold buffers), and its setup rounds read the
  `det_ready` paths some 30 ps worse than sign-off does.
- One mutant at the top survives (29 of 30 caught): a lane rounding check
  whose twin on the same injection bit always fires with it, so no test at
  the ports can isolate it (`tb/README.rst`).
- The lane is about twice the planned size (`runs/lane_synthesis.rst`).
- The three one-corner ECO scripts of the top (`corner_eco.tcl`,
  `hold_eco.tcl`, `slew_eco.tcl`) repeat the same session set-up.

## Building and testing

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
placement and scan stitching with its gates, the early sign-off runs of both
levels, the four-state check, the fault-path count and the floorplan checks.
`.ci/run` from a clean clone of commit `cea2abc` passed in 57 minutes with
an empty home folder, on a machine busy with routing runs; the commits after
it change records, documents, the top's ECO stages after detailed routing
and `signoff/pending`, none of which `make ci` runs.

`make signoff` rebuilds every level to GDS, runs `signoff` on each and every
own check, and passes only when each level reads SIGNOFF PASS. `make handoff`
copies the GDS, LEF, Liberty, netlists, SPEF and SDC with a manifest into
`build/handoff/`. Single stages are `make fft_lane.synth` to
`fft_lane.final` (through `fft_lane.groute`, `fft_lane.route`,
`fft_lane.timing_eco` and `fft_lane.timing_eco2`) and `fft_top.synth` to
`fft_top.final` (through `fft_top.route`, the timing ECO `fft_top.timing_eco`,
`fft_top.supply_eco`, `fft_top.setup_eco`, `fft_top.hold_eco` and
`fft_top.slew_eco`); results go to `build/`, and a stage is redone only when
the content of its inputs changes. The top's stages up to detailed routing
take the lane's clock-tree views (`TOP_BUILD_VIEWS`), and its ECO and final
stages the routed lane's. Revision B0 is built by `make eco-rtl`,
`fft_lane_b0.synth`, `fft_top_b0.synth`, `fft_lane_b0.final` and
`fft_top_b0.final` (`eco/eco.mk`).

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD with OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
