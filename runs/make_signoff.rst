make signoff on the build folder
================================

``make signoff`` now covers both revisions. It runs one make with two jobs
over every build stage, the four sign-off runs, the own checks of both
revisions and the hand-off copy, and each step waits only for the databases
that it reads. This record is its first whole run. The run started at
``b052a5e`` in the checkout that built the databases of ``runs/eco_b0.rst``,
so every build stage was up to date but one. ``fft_top_b0.synth`` had last
run against the lane views from before the lane was rebuilt, and ran again
against the current ones, with the same 22,470 cells.

Two things changed while it ran. The first lane steps read FAIL on
SIGNOFF PASS verdicts, because ``release_step.sh`` compared the whole verdict
line, which also carries the group counts, with ``SIGNOFF PASS``. The test
was fixed at ``cdad1da``, the top's steps evaluated their verdicts after
the fix, and the two lane steps were run again with ``make
release-signoff-fft_lane release-signoff-fft_lane_b0``. The fault-reaction
step started after ``cebce93`` and ran with its CFAR noise and product
injections.

::

    PASS    signoff-fft_lane           15 min  SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS    signoff-fft_top            35 min  SIGNOFF PASS fft_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS    signoff-fft_lane_b0        16 min  SIGNOFF PASS fft_lane_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS    signoff-fft_top_b0         34 min  SIGNOFF PASS fft_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS    check-x                     0 min
    PASS    check-fault-path            0 min
    PASS    check-vt                    0 min
    PASS    check-scan-shift            5 min
    PASS    check-flat-timing          12 min
    PASS    check-floorplan-final       0 min
    PASS    check-lane-crossing         0 min
    PASS    check-fault-path-b0         0 min
    PASS    check-vt-b0                 0 min
    PASS    check-scan-shift-b0         5 min
    PASS    check-flat-timing-b0       12 min
    PASS    check-floorplan-final-b0    0 min
    PASS    check-lane-crossing-b0      0 min
    PASS    check-fault-reaction       38 min
    PASS    handoff                     0 min

The summary above is ``build/signoff_run/summary.txt`` after the two lane
steps were repeated. The run itself took 110 minutes and ended with make's
exit status 2 and ``make signoff: FAIL``, whose only errors were the two
first lane steps (``make.log``, lines 351 and 409).

Each sign-off step is a whole ``signoff run`` without ``--record``. Its
setup and hold slack, power and synthesized cell counts equal those of the
recorded runs in ``signoff.csv`` at all four configurations. The step times overlap,
because two steps ran at a time, and the fault-reaction step's netlist runs
took about twice their time on an idle core.

Not run
-------

This is not release 1.0. The release run starts from a clean checkout with
an empty build folder, so that every stage is rebuilt from committed files.
At two jobs the critical path is the lane through its clock tree, the top
through its five ECO rounds (which wait for the routed lane), ECO B, and the
B0 top's sign-off run, which we expect to take about five hours.

The release run followed at ``ef344a2`` and is recorded in
``release_1_0.rst``.
