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
[runs/](runs/README.rst), and so are the routed C0 lane and top
(`runs/fft_lane_c0_final.png`, `runs/fft_top_c0_final.png`, from
`make fft_lane_c0.final` at `bf2de41` and `make fft_top_c0.final` at
`0a95112`), and the routed D0 lane and top (`runs/fft_lane_d0_final.png`,
`runs/fft_top_d0_final.png`, from the build of `d341560`).

## Releases and revisions

Release 1.0 holds revisions A0 and B0 and is commit `e56c450`. The
repository carries no tag for it, so it is named by that commit. It is
rebuilt by checking out `e56c450` into a clone whose `build` is an empty
folder and running `make signoff` (275 minutes at two jobs,
`runs/release_1_0.rst`). On `main` the A0 and B0 sources, scripts,
configurations and make targets are as released, so `make signoff` builds
both revisions there from the same inputs, now beside C0. It has not been
run on `main` since the release.

Revision C0 is B0's function with the lane's arithmetic rebuilt toward the
planned size, on outlines of its own. Its changed RTL files stand in
`rtl_c0/`, and make builds C0 from a copy of the B0 RTL with those files in
place (`make c0-rtl`).

Release 2.0 holds revision C0 and is commit `ee9fa9f`, the commit that its
release run built; the commits after it change only records (README,
`runs/`, `doc/integration.rst`). It is rebuilt by checking out `ee9fa9f`
into a clone whose `build` is an empty folder and running `make
signoff-c0`, which rebuilds both C0 levels to GDS, runs `signoff run` on
both, every own check of C0 and the hand-off copies, and writes
`build/signoff_run_c0/summary.txt`. In the release run both levels read
SIGNOFF PASS, every own check passed and the views were written
(`runs/release_2_0.rst`, section Seventh run, ended at ee9fa9f). That run
started from an empty build folder at `576bd3f` and was stopped by its
session's end in the top's hold round, since on its machine, whose 2.0 GHz
cores ran each stage 1.9 to 2.7 times slower than the sixth run's, the
whole run needs about 8.3 hours. In the next session the same command ran
again at `ee9fa9f` in the same clone and build folder: it kept the 33
stages whose inputs' content was unchanged (of the flow, only the top's
`final.tcl` differs), ran the top's last three rounds, final and GDS, and
ran every sign-off run and own check anew, in 159 minutes. Its final
netlists equal by hash the lane of two uninterrupted runs from empty
folders on other machines and the top of the port skew round's trial. On
the sixth run's machine a whole run, before the port skew round was
added, took 190 minutes. The routed C0 lane
and top of the release are `runs/fft_lane_c0_release_2_0.png` and
`runs/fft_top_c0_release_2_0.png`.

Revision D0 is C0's lane RTL and C0's top RTL with three mends, whose
files stand in `rtl_d0/top/` (`make d0-rtl` puts them over a copy of C0's
RTL). It is synthesized for area with a script of its own
(`flow/d0/synth.tcl`) and laid out on outlines derived again from its
smaller netlist. Both levels are routed to GDS in the build of `d341560`,
and D0 is signed off there: `make signoff-d0` at `ba1eb10` read SIGNOFF
PASS at both levels under the locked D0 limits, their outline goals
included, and passed every own check of D0 (`runs/d0_route.rst`). No
release holds D0 yet: no release run from an empty build folder has been
made, and release 3.0 is the next work.

The three mends are for faults at `fft_top`'s ports that the released
revisions still carry. A core reset of one or two `clk` cycles in traffic
misplaces every later frame, because the lanes leave reset two cycles after
the top and the top took their last words from before the reset. `BF_WIDTH`
set at the top does not reach the lanes, so at 18 to 20 the powers are
those of W = 17. An `INJECT` or `FAULT_CLEAR` served in the first `ring_clk`
cycle after a ring reset carries the reset payload. The bench cases of
`tests/d0_bench.rst` show each of them on C0's RTL (`make
check-d0-bench-c0`, `make check-d0-bench-w20-c0`) and pass on D0's RTL,
the reset and ring cases also on its final netlists. A0's and B0's top RTL has the same three files as C0's, so they
carry the same faults, though the cases were not run on them. Releases 1.0
and 2.0 stay as released, and at the delivered width of 17 only the first
and third fault apply to them. No ECO script or patch of theirs became
unneeded, since D0 was laid out anew. D0's own FF round
(`fft_top_d0.hold_eco`) was not needed: it stays in
`flow/fft_top_d0/top.mk`, outside the build and CI, and has not run.

## RTL freeze

A0's RTL is frozen at commit `0a2192c`, and B0 is A0 with the ECO patches
of `eco/`. C0's RTL is frozen at commit `62bb8f8`, where its bench runs,
coverage, mutants, unit compares, four-state check and fault-reaction runs
all pass (`runs/c0_synthesis.rst`, section Verification at the freeze).
D0 kept that RTL for its netlist freeze at `167a48d`, where both netlists
pass `signoff run --only lock,design,bench,rtl` and the fault-path count
(`runs/d0_placement.rst`, section Netlist freeze). D0's top RTL then took
the three mends at `421c211`, each for a bench case that fails on C0's RTL
(`tests/d0_bench.rst`). The lane's RTL and netlist are those of the freeze,
and the top was synthesized again (18,453 cells) and proved equal to D0's
RTL by sign-off's `rtl` (`runs/d0_route.rst`). After a freeze, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

A0 and B0 are signed off at both levels as release 1.0. `make signoff` on a
clean checkout of `ef344a2` with an empty build folder rebuilt every level of
both revisions to GDS, and all four whole sign-off runs read SIGNOFF PASS,
every own check of both revisions passed and the hand-off views were written
(`runs/release_1_0.rst`). Its final netlists equal, hash for hash, those
that the recorded sign-off runs read (lane A0 at `85f45aa`, top A0 at
`a607ef8`, both B0 levels at `4e545e5`), so the A0 and B0 figures below hold
for the release. C0 is signed off at both levels as release 2.0: the C0
figures below are those of its release run at `ee9fa9f`
(`runs/release_2_0.rst`, section Seventh run, ended at ee9fa9f), where
both levels read SIGNOFF PASS and every own check of C0 passed on the
final databases and netlists. Where a C0 figure comes from another run,
its row names it (the size and coverage rows, and the design-review rows
of `runs/c0_synthesis.rst` and `runs/c0_placement.rst`). The development
build's sign-off runs, recorded with `--record` in `runs/signoff.csv`
and `runs/c0_route.rst` at `0a95112`, read SIGNOFF PASS on a top that
placement then made with mirrored cells; the flow no longer makes that
top, and the release's figures replace theirs here. The D0 column comes
from the build of `d341560` (the lane netlist frozen at `167a48d`, the top
synthesized again after the mends of `421c211`), whose sign-off runs under
the locked D0 limits of `4ddfbec`, outline goals included, read SIGNOFF
PASS at both levels and are recorded with `--record` in
`runs/signoff.csv`, and where `make signoff-d0` at `ba1eb10` passed every
step (`runs/d0_route.rst`). D0 is not released.

Figures marked (est.) rest on the register files' typical-only views,
which the SDC derates by 1.5 at SS and by 10% at FF, or on the assumed
register-file power (4 mW for each 128x64 or 64x64 and 3 mW for each 32x46),
as the integration notes say.

| target | specification | A0 | B0 | C0 | D0 (signed off: `make signoff-d0` at `ba1eb10` on the build of `d341560`) | run |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | lane PASS (29 groups), top PASS (29 groups); release 1.0: lane 28, top 29 | lane PASS (29 groups), top PASS (30 groups); release 1.0: lane 29, top 30 | release 2.0: lane PASS (28 groups), top PASS (29 groups) | lane PASS (29 groups), top PASS (30 groups) in `make signoff-d0` at `ba1eb10`; not released | runs/signoff.csv, runs/release_1_0.rst, runs/release_2_0.rst, runs/d0_route.rst |
| core clock, setup at SS | 943 ps, WNS >= 0 | lane +19.0 ps, top +8.6 ps (est.) | lane +19.1 ps, top +8.8 ps (est.) | lane +16.3 ps, top +3.7 ps (est.) | lane +18.7 ps, top +12.7 ps (est.) | runs/lane_route.rst, runs/top_channel.rst, runs/eco_b0.rst, runs/release_2_0.rst, runs/d0_route.rst |
| hold at SS and FF | >= 0 | lane +25.2 ps SS, +6.5 ps FF; top +1.3 ps at sign-off's worst corner (est.) | lane +25.0 ps SS, +6.0 ps FF; top +0.9 ps at sign-off's worst corner (est.) | lane +22.4 ps SS, +8.0 ps FF; top +0.9 ps at sign-off's worst corner (shift mode, SS), func +24.7 ps SS, +5.0 ps FF (est.) | lane +25.9 ps SS, +8.4 ps FF; top +6.1 ps at sign-off's worst corner (FF), +20.0 ps at SS (est.) | as above |
| flat timing across the levels | WNS >= 0 at every corner and mode | func SS setup +8.6 ps, hold +10.3 ps SS, +6.3 ps FF (est.) | func SS setup +8.8 ps, hold +10.3 ps SS, +6.4 ps FF (est.) | func SS setup +3.7 ps, hold +6.3 ps SS, +5.0 ps FF (est.) | func SS setup +12.7 ps, hold +22.6 ps SS, +8.3 ps FF (est.), on the final databases with extracted parasitics; through the lanes' views sign-off reads hold +6.1 ps at FF | `make check-flat-timing`, `make check-flat-timing-b0`, `make check-flat-timing-c0`, `make check-flat-timing-d0` |
| ECO size | A about 120 gates; B about 100 gates and up to 4 flops | | A: 160 cells, no flop; B: 274 cells added and 248 removed, no flop |  | | eco/README.rst |
| ECO disturbance | at most 1% of instances moved; macros, pins and clock tree fixed | | 0 cells moved at both levels; `frozen` passes (pins, outline, clock tree, and every A0 place in the lane) |  | | runs/eco_b0.rst |
| equivalence | each ECO equal to its changed RTL | | lane 4,785 of 4,785 registers, top 4,579 of 4,579, equal to the B0 synthesis | each rebuilt unit equal to its B0 module, port for port in every cycle, by simulation | both final netlists proved equal to D0's RTL by sign-off's `rtl` (6 of 6 items at each level; top 4,654 registers and 110 outputs) | runs/eco_b0.rst, `make check-c0-units`, runs/d0_route.rst |
| fault reaction | within 6 cycles of the checked result's register | injected through the ring into every checker class: 4 cycles from a lane checker, 3 from a top checker (the CFAR noise and product checks that ECO B feeds included), on the RTL and the final netlists; worst 4 register stages in the netlists | the same | injected through the ring into every checker class: 4 cycles from a lane checker, 3 from a top checker, on the RTL and the final netlists; worst 4 register stages in the final netlists | injected through the ring into every checker class: 4 cycles from a lane checker, 3 from a top checker, on the RTL and the final netlists (12 detections, as on the RTL); worst 4 register stages in the final netlists | `make check-fault-reaction`, `make check-fault-path`, `make check-fault-path-b0`, `make check-fault-reaction-c0`, `make check-fault-path-c0` |
| outline | lane 16,840 um2, top box 125,000 um2 (locked goals of A0) | lane 182.36 x 92.34 um (16,839 um2); top 413.42 x 299.97 um (124,015 um2) | the same | lane 171.67 x 87.21 um (14,971 um2); top 392.04 x 285.39 um (111,884 um2) | lane 162.92 x 82.89 um (13,504 um2); top 374.54 x 273.24 um (102,340 um2); within the locked D0 goals of at most 13,510 um2 for the lane and 102,400 um2 for the top's box, which sign-off's `goals` passes at both levels | runs/top_channel.rst, runs/c0_placement.rst, runs/d0_placement.rst |
| channel between the lane rows | at most 12 um | 11.88 um; columns 2.12 um apart | the same | 11.88 um | 11.88 um | runs/top_channel.rst, runs/c0_placement.rst |
| notch of the L | about 30% of the box | 30.0% | the same | 30.0% | 30.0% | runs/top_channel.rst, runs/c0_placement.rst |
| mouth of the channel | nets within the router's free tracks | 328 nets on 529 free tracks (62%), 226 long ones on 310 M4/M6 tracks (73%); no global-route overflow | the same floorplan | 326 nets on 529 free tracks (62%), 224 long ones on 310 M4/M6 tracks (72%); no global-route overflow | 331 nets on 529 free tracks (63%), 229 long ones on 310 M4/M6 tracks (74%); no global-route overflow | runs/top_channel.rst, runs/c0_placement.rst, runs/d0_route.rst |
| top signals over the lanes | none below M7 | 0 um on M1 to M6 inside all four lanes | 0 um | 0 um on M1 to M6 inside all four lanes, on the routed top's wires and on the route guides | 0 um on M1 to M6 inside all four lanes, on the routed top's wires and on the route guides, where a guide may also hold the gcell of its own net's lane pin (`--pin-gcells`, `tests/d0_checks.rst`) | `make check-lane-crossing`, `make check-lane-crossing-b0`, `make check-lane-crossing-c0`, `make check-lane-crossing-d0` |
| throughput | one range bin every 1,024 cycles | 1,024 within a cube and across back-to-back cubes | 1,024 | 1,024 | 1,024 | bench `workload`, `cubes` |
| SLVT share | at most 25% of cells | lane 1.2%, top 0.7% (28,903 cells) | lane 1.2%, top 0.7% (28,929 cells) | lane 0.6% of 43,429 cells, top 0.8% of 28,115 cells, on the final databases | lane 0.2% of 36,915 cells, top 0.2% of 23,130 cells, on the final databases | `make check-vt`, `make check-vt-b0`, `make check-vt-c0`, `make check-vt-d0` |
| static IR drop | 0.8% lane, 1.2% top | lane 0.46% VDD, 0.68% VSS; top 0.88% VDD, 0.94% VSS (est.) | lane 0.46% VDD, 0.68% VSS; top 0.88% VDD, 0.94% VSS (est.) | lane 0.46% VDD, 0.45% VSS; top 1.07% VDD, 1.01% VSS (est.) | lane 0.46% VDD, 0.45% VSS; top 0.86% VDD, 0.78% VSS (est.) | runs/signoff.csv, runs/release_2_0.rst, runs/d0_route.rst |
| power at TT (a record; the requirements set no budget) | | lane 50.8 mW; top 262.4 mW with its four lanes (est.) | lane 50.8 mW; top 262.2 mW (est.) | lane 48.3 mW; top 252.4 mW with its four lanes (est.) | lane 46.3 mW; top 243.6 mW with its four lanes (est.) | runs/signoff.csv, runs/release_2_0.rst, runs/d0_route.rst |
| size | lane about 25,000, top about 12,000 cells | lane 48,493 and top 22,189 at synthesis (the specification's size table) | lane 48,897 and top 22,470 at synthesis | lane 41,220 and top 22,470 at synthesis; the lane is 65% over the estimate (listed in `tb/pending`) | lane 34,713 and top 18,453 at synthesis; the lane is 39% over the estimate (listed in `tb/pending`) | doc/specification.rst, eco/README.rst, runs/c0_synthesis.rst, runs/d0_synthesis.rst, runs/d0_route.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | lane 100% and 100%, top 100% and 100% | lane 100% and 100% (C0's lane RTL), top 100% and 100% (884 lines, 305 branches) | the whole sign-off runs; `make ci` |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 20; top 29 and 20 | lane 30 and 20; top 29 and 20 | lane 30 and 20, top 30 and 20 | lane 30 and 20, top 30 and 20 | whole sign-off runs, `make ci`; the A0 and B0 survivor is in `tb/README.rst` |

## What is closed and what is open

Closed for A0 and B0: the specification, interface, integration notes and
design review (`doc/`), the bit-exact model (`model/`, with revision B0), the
full RTL at `BF_WIDTH` 17 (`rtl/`), the ECO patches and scripts (`eco/`,
`flow/fft_lane/eco_a.tcl`, `flow/fft_top/eco_b.tcl`), the testbench with its
runs and cases (`tb/`, `tests/cases/`), constraints for both levels and modes
(`constraints/`), and the flow of both levels and both revisions to GDS
(`flow/`, `Makefile`). Both levels of both revisions read SIGNOFF PASS, and
`make handoff` copies the views of both revisions with their manifests
(`doc/integration.rst`). Release 1.0, commit `e56c450`: `make signoff` from
a clean checkout with an empty build folder passes (`runs/release_1_0.rst`).

Closed for C0: the RTL at its freeze (`rtl_c0/`, commit `62bb8f8`), with
every bench run passing against model revision B0, coverage and mutants at
both levels, a cycle-for-cycle compare of each rebuilt unit against its B0
module (`tests/c0_units/`), the four-state check and the fault-reaction
injections on its RTL, and the fault-path count on its synthesized
netlists. Both levels are routed to GDS on outlines derived from C0's count
and read SIGNOFF PASS under the locked C0 limits, the outline goals
included (`runs/c0_placement.rst`, `runs/c0_route.rst`). On the final
databases and netlists, `make checks-c0` passed every own check: flat timing
in both modes at SS, TT and FF, the scan shift through all 24 chains in both
clocks, the four-state check, the SLVT share, the fault-path count, the
fault-reaction injections of every checker class, the floorplan checks, the
top's wire inside the lanes and the unit compares. The rows C1 to C3 of the
design review are answered. The C0 flow repeats itself: from `98d4eaa` on,
both levels place without `optimize_mirroring`
(`flow/common/place_repeatable.tcl`), the top's global route stops on a
clock net routed far round and routes the clock nets first where the first
route took one round (`flow/fft_top_c0/clock_first_route.tcl`, seen to fail
on `c27ecf5`'s route, `tests/c0_checks.rst`), and the top's port registers
join their clock groups in name order. Two clean runs of `make
signoff-c0` on two machines (at `98d4eaa` and `c20af38`) wrote the same
final netlists at both levels. The top's port skew round
(`fft_top_c0.port_skew_eco`) moves the port registers that the tree left
late onto buffers of their own, and the top's final report reads the SDC
after the parasitics, as sign-off does.

Release 2.0, commit `ee9fa9f`: `make signoff-c0` from a clean clone with an
empty build folder, ended in a second part in the same build folder (above),
gave SIGNOFF PASS at both C0 levels (lane 28 groups, top 29), passed every
own check of C0 on the final databases and netlists and wrote C0's hand-off
views and manifests (`runs/release_2_0.rst`, section Seventh run, ended at
ee9fa9f). The top's final report on that top read setup +3.75 ps and hold
+1.21 ps, where sign-off read +3.7 ps and +0.9 ps.

The project's own checks, each seen to fail on a bad input, are the
four-state outputs after reset (`make check-x`, `check-x-b0`,
`check-x-c0`), the fault-path stages (`make check-fault-path`), the SLVT
share (`make check-vt`), the scan shift through all 24 chains in both clocks
(`make check-scan-shift`), the floorplan targets
(`flow/scripts/check_floorplan.py`, `flow/scripts/top_check_floorplan.py`,
and for C0 `flow/scripts/check_floorplan_c0.py` and
`flow/scripts/top_c0_check_floorplan.py`, with the mouth's nets against the
router's tracks and the short leg's fit), the top's wire inside the lanes
(`make check-lane-crossing`), flat timing across the levels (`make
check-flat-timing`), the injection runs that time the fault reaction of every
checker class (`make check-fault-reaction`), and the C0 unit compares (`make
check-c0-units`). For C0, `make checks-c0` runs them all on the final
databases, and `tests/c0_checks.rst` records each one's failing run on a bad
input. `make checks-d0` does the same for D0. D0 adds the lane's M5 pin checks (`flow/d0/lane_check_floorplan.py`)
and runs C0's top checks with its own settings
(`flow/d0/top_check_floorplan.py`); `tests/d0_checks.rst` records them. Static IR drop is judged by the
sign-off command itself; `flow/scripts/drop_probe.tcl` and
`flow/scripts/top_bank_drop.py` are only estimates.

Closed for D0, at the netlist freeze `167a48d` and the flow of the commit
that records it: the synthesis script with its three levers, each measured
alone and together on both levels (`runs/d0_synthesis.rst`); both frozen
netlists passing lock, design, bench and the proof against C0's RTL, with
the fault path at 4 register stages; outlines derived from the netlist's
Liberty area with every floorplan check passing, the lane's M5 pin pitch
included; both levels placed, scan-stitched (24 chains at the top),
clock-tree-built and globally routed with no overflow and setup and hold
positive at SS and FF on estimated parasitics; the top's tree balancing all
423 port registers from its first build; SLVT under 0.5%; `--early` with
nothing failed at both levels; and the lane views' hold gap against flat
timing traced to their late arcs and corrected in the FF view, with the
lanes' clock wires estimated as their tree stage times them, after which
flat timing on placement parasitics passes (`runs/d0_placement.rst`). CI
places D0's lane.

Closed for D0 in the build of `d341560`: the three mends of the top's RTL,
each with a bench case that fails on C0's RTL and passes on D0's RTL and on
its netlists (`tests/d0_bench.rst`); the top synthesized again and proved
equal to D0's RTL; both levels detailed-routed with no marker, repaired in
the rounds of `runs/d0_route.rst` and signed off under the locked D0
limits with their outline goals, lane SIGNOFF PASS in 28 groups and top in
29 in the runs recorded in `runs/signoff.csv`, and 29 and 30 in `make
signoff-d0` at `ba1eb10`, whose runs also compare the recorded figures; and
D0's own checks on the final databases and netlists, all passing in that
run: the four-state check, the unit compares, the fault path (worst 4
register stages), the SLVT share, the scan shift through all 24 chains, flat
timing, the floorplan checks, the routed wires and the route guides inside
the lanes, the fault-reaction injections on the RTL and the final netlists,
and the bench cases on the RTL at both widths and on the final netlists.

Open for D0:

- No release holds D0. `make signoff-d0` ran at `ba1eb10` in the main build
  folder, whose stages were up to date, in 27 minutes at four jobs, and
  every step passed (`runs/d0_route.rst`). No run from an empty build folder
  has been made. Release 3.0 is the next work.
- The lane is 34,713 cells at synthesis, 39% above the requirements'
  estimate of about 25,000 (`tb/pending`). The flop polarity lever, which
  would take 906 more cells off, stores registers inverted, and sign-off's
  proof against the RTL then fails (3,619 of 4,025 registers), so it is
  left out. The library's `xp` cells stay out of mapping, as in C0; freeing
  them was not tried.
- The top's hold at FF is +6.1 ps at sign-off, on a path from lane 2's
  `pwr_data` through the lane's FF view, whose early arcs make the view read
  hold about 2 ps worse than flat timing does (+8.4 ps). The FF view's early
  arcs also make setup at FF read the lanes' outputs about 6% early.
- The existing `ring_reset` run raises `ring_rst_n` at a `ring_clk` edge,
  and Verilator lets the synchronizer take it at that edge, so its "first
  command after the reset" is sampled one cycle late and does not test the
  first served cycle. That is why it passed on C0. The new `after_reset`
  run tests that cycle. The old run is unchanged.
- The width case (`BF_WIDTH` 20) runs on the RTL only, since the lanes are
  hardened at 17. The gate-level cases run in Verilator from all-zero flops,
  with our own models of the kit's flops and clock gates
  (`tests/d0_bench_cells.v`), because Verilator dropped a stage with the
  kit's sequential models and Icarus was too slow for the bench.

Open for A0 and B0:

- Their top RTL carries the faults that D0 mends (section Releases and
  revisions): a core reset of one or two cycles in traffic misplaces every
  later frame, an `INJECT` or `FAULT_CLEAR` served first after a ring reset
  carries the reset payload, and a `BF_WIDTH` above 17 would not reach the
  lanes. The bench cases ran on C0's RTL, whose three files are A0's and
  B0's, and not on A0's or B0's own builds.
- `make signoff` ran in full at `ef344a2` only. The two release steps
  that `9e029f2` corrects and adds ran alone afterwards.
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
  selects a value and residue that agree (`eco/README.rst`). C0 carries
  the same select in its RTL.
- The port budgets' reference register. Our one-corner ECO rounds at the
  top read the SDC before the parasitics, so `at_mean_arrival` picks its
  register on no wire parasitics, one 31 ps later at FF than sign-off's
  (`runs/top_channel.rst`). The hold round keeps its 45 ps of extra hold
  uncertainty on the 721 input port registers.
- One mutant at the top survives (29 of 30 caught) in A0 and B0: a lane
  rounding check whose twin on the same injection bit always fires with it,
  so no test at the ports can isolate it (`tb/README.rst`).
- The lane's placement is not repeatable bit for bit (`runs/release_1_0.rst`).
- The three one-corner ECO scripts of the top repeat the same session set-up.

Open for C0:

- C0's RTL carries the three faults that D0 mends. Each of D0's new bench
  cases fails on it (`make check-d0-bench-c0`, `make check-d0-bench-w20-c0`,
  `tests/d0_bench.rst`), and CI runs them there so that this stays shown.
- The lane is 41,220 cells at synthesis, 65% above the requirements'
  estimate of about 25,000 and 47% above the plan's C0 estimate of about
  28,000, after six units were rebuilt at their causes. What is left is
  mostly about 90 residue checkers, 4,454 flops with an inverter behind each
  true-polarity output, and the butterflies (`runs/c0_synthesis.rst`). In
  `tb/pending` D0's row has taken its place.
- Release 2.0's run ended in two parts in one build folder, since on the
  machine that ran it a whole run needs about 8.3 hours, more than a
  session. No single uninterrupted run with the port skew round has ended
  from an empty folder; the lane's final netlist equals that of two
  uninterrupted runs on other machines, and the top's that of the port skew
  round's trial on the sixth run's build (`runs/release_2_0.rst`).
- The top's margins at sign-off are thin: hold +0.9 ps at SS in the shift
  mode and port skew 39.9 ps against 47.15 ps at SS (release 2.0).
- The final report of the top, with both corners loaded, picks a
  reference register for the port budgets 0.4 ps from the one that
  sign-off's order picks (`runs/release_2_0.rst`, section The final
  report's reading order), so its port paths can read up to about half a
  picosecond apart from sign-off's.
- The port skew round feeds some late groups from the delay chains of
  other port register groups, which moved those groups' 60 registers from
  at most +8.3 ps to +40.1 ps after the mean at SS in its trial and in
  release 2.0's run.
- When the top's first global route takes a clock net round, the second,
  clock-first route makes the repair after it legalize at each step: that
  stage took 22 minutes on the tree of `c27ecf5`, against 5 to 9.
- The routed rounds take the trees' double-spacing rule off the clock nets,
  because in an ECO session the router kept 137 markers on them that it had
  not reported in the first route. Why it accepts those wires in one session
  and not in the other was not found.
- Flat timing reads the hold of paths from the lanes' outputs up to 10 ps
  worse than the lanes' FF views do. The top's last round answers it with
  12 ps of extra hold uncertainty on the 180 registers behind the lane
  outputs, in the flow only. The views themselves were not changed. D0
  traced the cause to the views' late arcs (`runs/d0_placement.rst`).
- The power sum's residue check across the channel was the top's worst
  path from placement to the first routed round (-16.7 ps placed, -9.6 ps
  routed). The routed rounds closed it without a register stage.
- The bank-column drop estimate assumes an M8 strap of each rail within
  20 um of the block's south edge (`doc/integration.rst`), which sign-off's
  drop, fed at the top's M7 pins, does not test.
- The items carried from release 1.0 stand in C0 as follows. Its netlist
  injections also start from all-zero flops and memories, and since C0's top
  RTL is B0's, the same nine top checkers take no injection. ECO B's
  comparator is in C0's RTL with no residue check of its own (above). The
  ECO sizes are A0's and B0's alone, since C0 was built from RTL with both
  changes in it. C0's mutants are drawn from its own RTL text, so
  its draw differs from A0's, and its runs catch 30 of 30 at both levels
  (`tb/README.rst`). Whether a mutant like A0's survivor would be caught in
  C0 was not tested.
- The rebuilt units are checked against B0 by simulation, not by a formal
  proof; only `rotation_output` was also proved equal to B0's by Yosys's
  equivalence passes, at four widths, outside `make ci`.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It covers D0, the revision in development, and the RTL-level groups of the
released revisions: the model's self-test, `signoff run --only
lock,design,bench` on the four A0 and B0 configurations and on C0's top,
`signoff run --only lock,design,bench,coverage,mutants` on C0's lane (whose
RTL is D0's lane) and on D0's top, the C0 unit compares, the four-state
check and the fault-reaction runs on C0's and on D0's RTL, D0's bench cases
of its mends on D0's RTL (pass) and on C0's RTL (must fail), at
`BF_WIDTH` 17 and 20, `signoff run --only lock,design` on both D0
configurations, the D0 lane's flow through placement and scan stitching with
its floorplan and scan check and its early sign-off run, the D0 top's
synthesis against views of the stitched lane and its early sign-off run on
the synthesized netlist, and the fault-path count on both D0 netlists. CI
does not place the top or route either level. The steps run side by side in
one make (`flow/ci.mk`), each flow stage and sign-off run at a fixed number
of threads or cores. A failed step shows its output in one block, `make ci`
lists every failed step at the end, and the whole log stays in
`build/ci/make.log`. `.ci/run` from a clean clone of `9a2dcf0` with an empty home folder passed in 10.4 minutes (621 s, installs included) on this machine, with nothing else running beside it. The C0 flows are not in CI: `make
signoff-c0` rebuilds them, `make signoff-d0` D0's, and `make signoff` those
of every revision.

`make signoff` rebuilds all four revisions to GDS, runs `signoff` on the eight
configurations, every own check of each revision and the hand-off copies,
and passes only when each level reads SIGNOFF PASS and every check passes.
`make signoff-c0` does the same for C0 alone, in `build/signoff_run_c0/`, and
`make signoff-d0` for D0 alone, in `build/signoff_run_d0/`. It is
one make with two jobs (`SIGNOFF_JOBS`), so that the lane's and the top's
stages, the ECOs and the sign-off runs overlap where their inputs allow, and
`build/signoff_run/summary.txt` lists every step with its time and verdict.
From an empty build folder it took 275 minutes before C0 joined it
(`runs/release_1_0.rst`); `make signoff` has not run with C0. `make
signoff-c0` ran from clean clones seven times (`runs/release_2_0.rst`). The
sixth, at `c20af38`, took 190 minutes at two jobs and failed only on the
top's port skew. The seventh, release 2.0's, needed about 8.3 hours on a
machine with slower cores and ended in a second part (159 minutes) at
`ee9fa9f`, with every step passing.
`make handoff` copies the GDS, LEF, Liberty, netlists, SPEF and SDC of each
revision with a manifest into `build/handoff/A0/`, `build/handoff/B0/`,
`build/handoff/C0/` and `build/handoff/D0/` (`make handoff-c0` and `make
handoff-d0` for one revision alone). Single stages are `make fft_lane.synth` to
`fft_lane.final` (through `fft_lane.groute`, `fft_lane.route`,
`fft_lane.timing_eco` and `fft_lane.timing_eco2`) and `fft_top.synth` to
`fft_top.final` (through `fft_top.route`, the timing ECO `fft_top.timing_eco`,
`fft_top.supply_eco`, `fft_top.setup_eco`, `fft_top.hold_eco` and
`fft_top.slew_eco`); results go to `build/`, and a stage is redone only when
the content of its inputs changes. The top's stages up to detailed routing
take the lane's clock-tree views (`TOP_BUILD_VIEWS`), and its ECO and final
stages the routed lane's. Revision B0 is built by `make eco-rtl`,
`fft_lane_b0.synth`, `fft_top_b0.synth`, `fft_lane_b0.final` and
`fft_top_b0.final` (`eco/eco.mk`). Revision C0 is built by `make c0-rtl`,
then `fft_lane_c0.synth` to `fft_lane_c0.final` (through
`fft_lane_c0.route`, `fft_lane_c0.timing_eco` and `fft_lane_c0.timing_eco2`)
and `fft_top_c0.lane_cts_views`, `fft_top_c0.synth` to `fft_top_c0.final`
(through `fft_top_c0.route`, `fft_top_c0.timing_eco`,
`fft_top_c0.supply_eco`, `fft_top_c0.setup_eco`, `fft_top_c0.port_skew_eco`, `fft_top_c0.hold_eco`,
`fft_top_c0.slew_eco` and `fft_top_c0.boundary_eco`) (`flow/c0.mk`,
`flow/fft_lane_c0/lane.mk`, `flow/fft_top_c0/top.mk`), and
`make unit-sizes-b0 unit-sizes-c0` writes the per-unit cell counts.
Revision D0 is built by `make d0-rtl`, then `fft_lane_d0.synth` to
`fft_lane_d0.final` (through `fft_lane_d0.groute`, `fft_lane_d0.route`,
`fft_lane_d0.timing_eco`, `fft_lane_d0.timing_eco2` and
`fft_lane_d0.supply_eco`) and `fft_top_d0.lane_cts_views`,
`fft_top_d0.synth` to `fft_top_d0.final` (through `fft_top_d0.groute`,
`fft_top_d0.route`, `fft_top_d0.timing_eco`, `fft_top_d0.supply_eco`,
`fft_top_d0.setup_eco` and `fft_top_d0.slew_eco`) (`flow/d0.mk`,
`flow/fft_lane_d0/lane.mk`, `flow/fft_top_d0/top.mk`), with `D0_LEVERS`
naming another set of the synthesis levers for a measurement. The bench
cases of D0's mends are `make check-d0-bench`, `check-d0-bench-w20` and
`check-d0-bench-gates` (netlists, `D0_BENCH_TOP_STAGE` and
`D0_BENCH_LANE_STAGE`), and `check-d0-bench-c0` and
`check-d0-bench-w20-c0` show the faults on C0's RTL (`tests/d0_bench.mk`). `make freeze-d0` runs the freeze's
sign-off groups and fault-path count. `make checks-d0` runs D0's own checks
on the final databases, `check-flat-timing-placed-d0` and
`check-view-hold-d0` time the placed levels, and `fft_lane_d0.check`,
`fft_lane_d0.early`, `fft_top_d0.early` and `d0-inverters` check the
placed or synthesized levels (`tests/d0_checks.rst`). `make signoff-d0`
rebuilds both D0 levels to GDS, signs them off, runs every own check and
copies the hand-off views, in `build/signoff_run_d0/`.

Required tools: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD with OpenSTA, KLayout, Verilator, Icarus Verilog,
Python 3 with numpy and pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
