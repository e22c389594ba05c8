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

Both revisions are signed off at both levels, and this is release 1.0
(tag `v1.0`). Revision A0 is the frozen design, on the floorplan of the
specification's Floorplan section (`runs/top_channel.rst`). Revision B0
adds ECO A to the lane and ECO B to the top, each as a script on the final
A0 database of its level (`runs/eco_b0.rst`). `make signoff` on a clean
checkout of `ef344a2` with an empty build folder rebuilt every level of
both revisions to GDS, and all four whole sign-off runs read SIGNOFF PASS,
every own check of both revisions passed and the hand-off views were
written (`runs/release_1_0.rst`, 275 minutes at two jobs). Its SLVT step
read the placed A0 databases; `9e029f2` points it at the final ones and
adds the four-state check on the B0 RTL, and both steps, run alone on the
release's databases, pass. Its final
netlists equal, hash for hash, those that the recorded sign-off runs read
(lane A0 at `85f45aa`, top A0 at `a607ef8`, both B0 levels at `4e545e5`),
so the figures below hold for the release. Of the commits after
`ef344a2`, `9e029f2` changes those two release steps and the rest only
this README and the records in `runs/`. Figures come from the
commits and runs named beside them.

| target | specification | A0 | B0 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | lane PASS (29 groups), top PASS (29 groups); release 1.0: lane 28, top 29 | lane PASS (29 groups), top PASS (30 groups); release 1.0: lane 29, top 30 | runs/signoff.csv, runs/release_1_0.rst (lock not applicable in a clean checkout) |
| core clock, setup at SS | 943 ps, WNS >= 0 | lane +19.0 ps, top +8.6 ps | lane +19.1 ps, top +8.8 ps | runs/lane_route.rst, runs/top_channel.rst, runs/eco_b0.rst |
| hold at SS and FF | >= 0 | lane +25.2 ps SS, +6.5 ps FF; top +1.3 ps at sign-off's worst corner | lane +25.0 ps SS, +6.0 ps FF; top +0.9 ps at sign-off's worst corner | as above |
| flat timing across the levels | WNS >= 0 at every corner and mode | func SS setup +8.6 ps, hold +10.3 ps SS, +6.3 ps FF | func SS setup +8.8 ps, hold +10.3 ps SS, +6.4 ps FF | `make check-flat-timing`, `make check-flat-timing-b0` |
| ECO size | A about 120 gates; B about 100 gates and up to 4 flops | | A: 160 cells, no flop; B: 274 cells added and 248 removed, no flop | eco/README.rst |
| ECO disturbance | at most 1% of instances moved; macros, pins and clock tree fixed | | 0 cells moved at both levels; `frozen` passes (pins, outline, clock tree, and every A0 place in the lane) | runs/eco_b0.rst |
| equivalence | each ECO equal to its changed RTL | | lane 4,785 of 4,785 registers, top 4,579 of 4,579, equal to the B0 synthesis | runs/eco_b0.rst |
| fault reaction | within 6 cycles of the checked result's register | injected through the ring into every checker class: 4 cycles from a lane checker, 3 from a top checker (the CFAR noise and product checks that ECO B feeds included), on the RTL and the final netlists; worst 4 register stages in the netlists | the same | `make check-fault-reaction`, `make check-fault-path`, `make check-fault-path-b0` |
| outline | lane 16,840 um2, top box 125,000 um2 (locked goals) | lane 182.36 x 92.34 um (16,839 um2); top 413.42 x 299.97 um (124,015 um2) | the same | runs/top_channel.rst |
| channel between the lane rows | at most 12 um | 11.88 um; columns 2.12 um apart | the same | runs/top_channel.rst |
| notch of the L | about 30% of the box | 30.0% | the same | runs/top_channel.rst |
| mouth of the channel | nets within the router's free tracks | 328 nets on 529 free tracks (62%), 226 long ones on 310 M4/M6 tracks (73%); no global-route overflow | the same floorplan | runs/top_channel.rst |
| top signals over the lanes | none below M7 | 0 um on M1 to M6 inside all four lanes | 0 um | `make check-lane-crossing`, `make check-lane-crossing-b0` |
| throughput | one range bin every 1,024 cycles | 1,024 within a cube and across back-to-back cubes | 1,024 | bench `workload`, `cubes` |
| SLVT share | at most 25% of cells | lane 1.2%, top 0.7% (28,903 cells) | lane 1.2%, top 0.7% (28,929 cells) | `make check-vt`, `make check-vt-b0` |
| static IR drop | 0.8% lane, 1.2% top | lane 0.46% VDD, 0.68% VSS; top 0.88% VDD, 0.94% VSS | lane 0.46% VDD, 0.68% VSS; top 0.88% VDD, 0.94% VSS | runs/signoff.csv |
| power at TT (a record; the requirements set no budget) | | lane 50.8 mW; top 262.4 mW with its four lanes | lane 50.8 mW; top 262.2 mW | runs/signoff.csv |
| size | lane about 25,000, top about 12,000 cells | lane 48,493 and top 22,189 at synthesis (the specification's size table) | lane 48,897 and top 22,470 at synthesis | doc/specification.rst, eco/README.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | the whole sign-off runs |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20; top 29 and 20 | lane 30 and 20; top 29 and 20 | whole sign-off runs; the survivor is in `tb/README.rst` |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review
(`doc/`, with the rows F1 to F3 of the floorplan review), the bit-exact model
(`model/`, with revision B0), the full RTL at `BF_WIDTH` 17 (`rtl/`), the
ECO patches and scripts (`eco/`, `flow/fft_lane/eco_a.tcl`,
`flow/fft_top/eco_b.tcl`), the testbench with its runs and cases (`tb/`,
`tests/cases/`), constraints for both levels and modes (`constraints/`), and
the flow of both levels and both revisions to GDS (`flow/`, `Makefile`).
Both levels of both revisions read SIGNOFF PASS, and `make handoff` copies
the views of both revisions with their manifests (`doc/integration.rst`).
Release 1.0: `make signoff` from a clean checkout with an empty build
folder passes (`runs/release_1_0.rst`), tagged `v1.0`.

The project's own checks, each seen to fail on a bad input, are the
four-state outputs after reset (`make check-x`), the fault-path stages
(`make check-fault-path`), the SLVT share (`make check-vt`), the scan shift
through all 24 chains in both clocks (`make check-scan-shift`), the floorplan
targets (`flow/scripts/check_floorplan.py`, `flow/scripts/top_check_floorplan.py`,
with the mouth's nets against the router's tracks), the top's wire inside
the lanes (`make check-lane-crossing`) and flat timing across the levels
(`make check-flat-timing`), and the injection runs that time the fault
reaction of every checker class on the RTL and the final netlists of both
revisions (`make check-fault-reaction`). The others have a `-b0` target on the B0 databases, and
all pass on both revisions (`runs/eco_b0.rst`). Static IR drop is judged by
the sign-off command itself; `flow/scripts/drop_probe.tcl` is only an
estimate.

Open:

- `make signoff` ran in full at `ef344a2` only. The two release steps
  that `9e029f2` corrects and adds ran alone afterwards. `check-x-b0` was
  seen to fail (597 unknown samples, `det_valid` x) with a B0
  `cfar_threshold.sv` whose reset of `detection_valid` was removed.
- The injection runs (`tests/fault_reaction/README.rst`) start the netlists
  from all-zero flops and memories, since X from the uninitialized delay
  memories stays in the butterfly loops of a four-state gate simulation. At
  the top, an injection goes to the first checker of its class that loads.
  The CFAR noise and product checks take theirs only because the bench
  times the ring write to one cycle. Two top checkers load together with
  one ahead of them and can never take an injection, and seven more (three
  lane captures, the power total, the integration adder and the CFAR and
  FIFO reads) were not hit. Each is the same `residue_checker` with the same
  three registers to `fault_code`.
- ECO sizes. ECO A is 160 cells against about 120, since synthesis folded
  the A0 increment into the residue logic and the patch must undo it. ECO
  B's patch is 274 cells against about 100 gates, a full-width 42-bit
  compare and select (`eco/README.rst`).
- ECO B's comparator is covered by no residue check: a wrong comparison
  selects a value and residue that agree (`eco/README.rst`).
- The port budgets' reference register. Our one-corner ECO rounds at the
  top read the SDC before the parasitics, so `at_mean_arrival` picks its
  register on no wire parasitics, one 31 ps later at FF than sign-off's
  (`runs/top_channel.rst`). The fix, reading the SPEF first, would rerun
  every A0 round after it, so the hold round keeps its 45 ps of extra hold
  uncertainty on the 721 input port registers (190 hold buffers), and the
  setup rounds read the `det_ready` paths some 30 ps worse than sign-off
  does.
- One mutant at the top survives (29 of 30 caught) in both revisions: a lane
  rounding check whose twin on the same injection bit always fires with it,
  so no test at the ports can isolate it (`tb/README.rst`).
- The lane's placement is not repeatable bit for bit: in the release run
  `optimize_mirroring` mirrored one instance more than in the earlier build
  (16,340 against 16,339). The difference was gone after the clock tree, and
  every later log and the final netlists were identical
  (`runs/release_1_0.rst`); the cause inside the placer was not looked for.
- The lane is about twice the planned size (`runs/lane_synthesis.rst`).
- The three one-corner ECO scripts of the top (`corner_eco.tcl`,
  `hold_eco.tcl`, `slew_eco.tcl`) repeat the same session set-up.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
placement and scan stitching with its gates, the early sign-off runs of both
levels, the four-state check, the fault-path count and the floorplan checks.
`.ci/run` from a clean clone of `b10e255` with an empty home folder passed
in 26 minutes; the commits after it change only this README and the
records in `runs/`, none of which `make ci` runs.

`make signoff` rebuilds both revisions to GDS, runs `signoff` on the four
configurations, every own check on both revisions and the hand-off copy, and
passes only when each level reads SIGNOFF PASS and every check passes. It is
one make with two jobs (`SIGNOFF_JOBS`), so that the lane's and the top's
stages, the ECOs and the sign-off runs overlap where their inputs allow, and
`build/signoff_run/summary.txt` lists every step with its time and verdict.
From an empty build folder it took 275 minutes (`runs/release_1_0.rst`).
`make handoff` copies the GDS, LEF, Liberty, netlists, SPEF and SDC of both
revisions with a manifest into `build/handoff/A0/` and `build/handoff/B0/`. Single stages are `make fft_lane.synth` to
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
