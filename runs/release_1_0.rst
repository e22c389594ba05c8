Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit ``e56c450``. The repository carries no tag for it,
so it is named by that commit here and in the README. To rebuild it, clone
the repository, check out ``e56c450``, let ``build`` be an empty folder and
run ``make signoff`` (about 275 minutes at ``SIGNOFF_JOBS=2``). The commits
from ``ef344a2`` to ``e56c450`` change only two release steps, the README and
the records, as described below.

``make signoff`` ran on a fresh clone of ``ef344a2`` whose ``build`` was
an empty folder, with ``SIGNOFF_JOBS=2`` and nothing else in the
environment. It rebuilt every stage of both revisions from committed files
(synthesis to GDS for the lane and the top of A0, ECO A and ECO B for B0),
ran ``signoff run`` on the four configurations, every own check of both
revisions and the hand-off copy. It started at 04:43 UTC on 2026-12-21 and
ended after 275 minutes with make's exit status 0 and
``make signoff: PASS``. One step read the wrong databases and one was
missing; both are below, run again after the fix.

::

    PASS    signoff-fft_lane           11 min  SIGNOFF PASS fft_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS    signoff-fft_top            29 min  SIGNOFF PASS fft_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS    signoff-fft_lane_b0        11 min  SIGNOFF PASS fft_lane_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS    signoff-fft_top_b0         27 min  SIGNOFF PASS fft_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS    check-x                     0 min
    PASS    check-fault-path            0 min
    PASS    check-vt                    0 min
    PASS    check-scan-shift            5 min
    PASS    check-flat-timing          10 min
    PASS    check-floorplan-final       0 min
    PASS    check-lane-crossing         0 min
    PASS    check-fault-path-b0         0 min
    PASS    check-vt-b0                 0 min
    PASS    check-scan-shift-b0         4 min
    PASS    check-flat-timing-b0       13 min
    PASS    check-floorplan-final-b0    0 min
    PASS    check-lane-crossing-b0      0 min
    PASS    check-fault-reaction       33 min
    PASS    handoff                     0 min
    make signoff: 275 min, make exit 0

The summary is ``build/signoff_run/summary.txt`` as the run wrote it. Step
times overlap, since two steps ran at a time. Each sign-off step is a
whole ``signoff run`` without ``--record``.

Two steps corrected after the run
---------------------------------

Reading the logs showed that the run's ``check-vt`` step had read the
placed A0 databases, not the final ones: ``VT_STAGE`` defaults to ``place``
for ``make ci``, and the release step, unlike the fault-path step, did not
point it at ``final``. Its PASS above is the placed share (lane SLVT 0.2%
of 48,437 cells, top 0.0% of 23,105). The four-state reset check also had
no B0 step. ``9e029f2`` fixes the first and adds ``check-x-b0`` (the same
Icarus run with the three files that the ECO patches change). With that
commit checked out in the release folder, both steps ran alone on the
release's databases, every build stage reading as up to date::

    PASS    check-vt                    0 min
    PASS    check-x-b0                  0 min

    fft_lane: LVT 12352, RVT 38283, SLVT 599 of 51234 cells, SLVT 1.2% (limit 25%), 72304 taps and fillers and 3 macros not counted: PASS
    fft_top: LVT 8314, RVT 20396, SLVT 193 of 28903 cells, SLVT 0.7% (limit 25%), 61250 taps and fillers and 9 macros not counted: PASS
    X CHECK: fault_code 00000000, cube ready 1111, det_valid 0, ring_out_valid 0
    X CHECK PASS

``check-x-b0`` was seen to fail on a bad input: with a copy of the B0
``cfar_threshold.sv`` whose reset of ``detection_valid`` was removed, it read
``det_valid x`` and ``X CHECK FAIL: 597 unknown samples``.

``make signoff`` was not run again in full at ``9e029f2``; the commit
changes no build stage's inputs, only which database the SLVT step reads
and one more step.

What the run built
------------------

Stage times from ``build/signoff_run/make.log`` (minutes, two jobs side by
side on 15 cores):

- Lane A0: synthesis 2.3, floorplan 0.7, placement 6.2, clock tree 3.9,
  global route 3.6, detailed route 32.5, two timing ECO rounds 24.7 and
  24.9; final, GDS and views 1 to 2.
- Top A0: the lane's clock-tree views 1.3, synthesis 0.9, floorplan 1.0,
  placement 2.4, clock tree 3.6, global route 3.2, detailed route 27.3,
  then, once the routed lane's views existed, the timing ECO 19.5, supply
  12.5, setup 12.6, hold 19.6 and slew 14.7.
- B0: lane synthesis 2.2 and ECO A 34.6; top synthesis 0.7 and ECO B 24.4.

The critical path ran through the lane to its clock tree, the top to
detailed route, the lane's routing and ECO rounds (which the top's ECO
rounds wait for), the top's five ECO rounds, ECO B and the B0 top's
sign-off run.

Same databases as the recorded runs
-----------------------------------

The results equal those of the databases that the recorded sign-off runs
read (``signoff.csv``, ``eco_b0.rst``), which the build folder of the
development checkout holds:

- The final netlists of all four configurations have the same SHA-1 as
  those databases' (lane ``23c20291ce57``, top ``ded45a4fac44``, lane B0
  ``8af9018793a5``, top B0 ``c812a9040bb9``), and the SPEF files differ
  only in their ``*DATE`` line. GDS and ODB files carry dates and were not
  compared byte for byte.
- The logs of the lane's detailed route and ECO rounds and of the top's
  global route, detailed route and five ECO rounds equal the earlier ones
  line for line, apart from run times and memory.
- The sign-off figures equal the recorded ones: lane setup +19.0 ps and
  hold +6.4 ps, top +8.6 and +1.3 ps, lane B0 +19.1 and +6.0 ps, top B0
  +8.8 and +0.9 ps; ir 0.46% VDD and 0.68% VSS at both lanes, 0.88% and
  0.94% at both tops; power 50.8, 262.4, 50.8 and 262.2 mW; synthesized
  cells 48,493, 22,189, 48,897 and 22,470.
- The lane's placement was not bit for bit the same. ``optimize_mirroring``
  mirrored 16,340 instances where the earlier run mirrored 16,339, and the
  placed HPWL differs by 0.1 um. The difference is gone after the clock
  tree's legalization: the global and detailed route logs that follow are
  identical. The cause inside the placer was not looked for.

What differs from the recorded runs
-----------------------------------

Each run reads ``lock`` as not applicable, because the specification's
locked limits are compared only where the lock folder stands beside the
checkout, as it did for the recorded runs (which passed ``lock``). That is
one group fewer at each level than in ``signoff.csv``: 28, 29, 29 and 30
groups passed here against 29, 30, 30 and 31 there. The limits themselves
are the committed copies in ``signoff/``, which every run read.

Not run
-------

The run does not record (``--record``), so ``signoff.csv`` keeps the rows
of the recorded runs at ``85f45aa``, ``a607ef8`` and ``4e545e5``, whose
figures this run repeats.
