Release 2.0: make signoff-c0 from a clean checkout
==================================================

Release 2.0, which is to hand revision C0 over, has not been made. Four
runs of ``make signoff-c0`` from clean clones were started on 2026-12-22
before 07:00 UTC. The first found that the C0 flow did not repeat its top,
and three commits made the flow repeatable. The fourth, at ``98d4eaa``,
rebuilt both levels to GDS, signed the lane off and passed every own check
that reached its turn, but its machine was shut down during the top's
sign-off run, and its build folder went with it. A fifth run, at the same
commit, started at 11:49 UTC on a new machine of the same kind. A0 and B0
are unchanged (section A0 and B0 in release 2.0), so release 1.0 stands for
them.

Each run below was ``make signoff-c0`` in a fresh clone of ``main`` at the
named commit, with ``build`` an empty folder, ``SIGNOFF_JOBS=2``, an empty
``HOME`` and nothing else set. Detailed routing ran at its fixed thread
counts (lane 8 threads on cores 0 to 7, top 7 threads on cores 8 to 14),
every other flow session at 4 threads. The summaries are
``build/signoff_run_c0/summary.txt`` as each run wrote it. Each sign-off
step is a whole ``signoff run`` without ``--record``.

Fifth run, at 98d4eaa
---------------------

Started at 11:49 UTC on 2026-12-22 in a fresh clone, as above. It had not
ended when this record was written.

Fourth run, at 98d4eaa: cut off
-------------------------------

Started at 06:30 UTC. Stage times in minutes (``build/signoff_run_c0/make.log``,
two jobs side by side, with other work on the machine from 09:13):

- Lane: synthesis 1.8, floorplan 0.7, placement 4.4, clock tree 2.0, global
  route 2.4, detailed route 19.5, timing rounds 12.1 and 12.1, final 1.1,
  GDS and the three views under 1 each.
- Top: the lane's clock-tree views 0.2 each, synthesis 0.7, floorplan 0.9,
  placement 2.4, clock tree 3.9, global route 5.3, detailed route 23.3; then,
  on the routed lane's views, the timing round 41.7, supply 11.9, setup at
  SS 27.6, hold at FF 12.0, slew at SS 12.0, boundary hold at FF 13.3, final
  0.6 and GDS 0.2.

Repeatability. The lane's ``place.odb``, ``cts.odb`` and ``groute.odb``
were the same, byte for byte, in the runs at ``ad00043``, ``a70c4c3`` and
``98d4eaa``, and the top's ``place.odb`` and ``scan.odb`` in all three; the
top's ``cts.odb`` of ``98d4eaa`` equals that of two more runs of its
clock-tree stage from the same scan database. The final netlists differ
from those that the recorded sign-off runs read (lane ``64d03cb1e937``
against ``212124d1fde0``, top ``e2393f956574`` against ``ffa37c769007``),
since placement no longer mirrors cells.

Lane. ``SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` in 7 minutes, the ``record`` group
within 2% of ``runs/signoff.csv`` on all 19 figures. Setup +16.3 ps at SS,
hold +22.4 ps at SS and +8.0 ps at FF, drop 0.46% of VDD, 48.3 mW at TT,
212,415 um of wire, 5,793 um2 of cells (43,429 placed), 0 router and 0 DRC
markers. Detailed routing ended with 0 markers and 212,097 um.

Top. Global route found no clock net over the guard's limit, so the
clock-first route did not run; the stage ended with setup met (+0.0 ps)
and +3.2 ps of hold. Detailed routing ended with 0 markers and 232,258 um.
The rounds then went otherwise than in the development build:

- The timing round at both corners left 52 markers that 15 more passes of
  the router did not clear (41.7 minutes), and its setup went from -24.0 ps
  to -65.8 ps with hold at -21.6 ps. The later rounds' routes cleared the
  markers (0 after the SS round).
- The SS round brought setup to -20.0 ps, and the slew round, which sized
  up the drivers of pins over 290 ps, to +4.5 ps with +12.4 ps of hold.
- The boundary round (hold at FF, 156 buffers, 312 nets routed again) ends
  reading FF only. The final stage's report at SS then read -40.5 ps of
  setup on paths ending at ``det_data[30]``, ``[34]`` and ``[8]``,
  where the development build's final read +5.8 ps.

Where it stopped. The summary was lost with the machine. As it read at
09:45 UTC, these steps had passed: ``signoff-fft_lane_c0`` (7 minutes,
``SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``), ``check-x-c0``, ``check-c0-units``,
``check-fault-path-c0``, ``check-flat-timing-c0`` (8 minutes),
``check-floorplan-final-c0``, ``check-lane-crossing-c0``,
``check-scan-shift-c0`` (3 minutes) and ``check-vt-c0``.
``signoff-fft_top_c0`` had passed its ``rtl`` group at 576 s and was still
running, and ``check-fault-reaction-c0`` and ``handoff-c0`` had not started.

Flat timing of that top (``make check-flat-timing-c0`` on the final
netlists) read +3.5 ps of setup at SS in ``func``, and +6.8 ps of hold at
SS and +5.0 ps at FF, all within the targets. The flow's own final report read
-40.5 ps at SS on the paths ending at ``det_data``. The output budgets
count from the mean clock arrival at the registers, which each session
works out from what it has loaded (the flat check every lane register, the
flow's final both corners at once), so the two reports can differ on
those paths. The build folder was lost before the paths were compared, and
the top's verdict rests on the fifth run.


First run, at c27ecf5: the top did not repeat
---------------------------------------------

The run started at 04:19 UTC on 2026-12-22 and was ended after 69 minutes
with make's exit status 2::

    PASS    signoff-fft_lane_c0         8 min  SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    NOT RUN signoff-fft_top_c0                 its inputs failed to build, see build/signoff_run_c0/make.log
    PASS    check-x-c0                  0 min
    PASS    check-c0-units              3 min
    NOT RUN check-fault-path-c0                its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-vt-c0                        its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-scan-shift-c0                its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-flat-timing-c0               its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-floorplan-final-c0           its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-lane-crossing-c0             its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN check-fault-reaction-c0            its inputs failed to build, see build/signoff_run_c0/make.log
    NOT RUN handoff-c0                         its inputs failed to build, see build/signoff_run_c0/make.log
    make signoff (release-steps-c0): 69 min, make exit 2

The lane repeated bit for bit. Its stage logs equal those of the
development build, and its ``final.v`` has the SHA-1 of the netlist that
the recorded lane sign-off read (``212124d1fde0``). Its sign-off passed.

The top did not repeat. Synthesis, floorplan and the lane's clock-tree views
were the same, and so was global placement, but ``optimize_mirroring``
mirrored 9,937 cells where the development build's run had mirrored 9,935
(placed HPWL 166,760.1 um against 166,760.0). The clock tree then grouped
the port registers differently and had 391 clock nets against 385. In the
global route's overflow passes the channel between the lane rows was full
between x 132 and 208 um, and the router took one clock net of the
register tree (``net5170``, from the buffer ``wire5171`` at x 131 um to six
leaf buffers at x 208 to 230 um, 100 um of pins' box) west to the short leg,
north past the upper lanes, east along the 1 um strip under the notch and
down the column gap: 469 um of route and 89 fF. That put 320 ps more clock
insertion on about 120 registers of the lane 3 capture, and the stage's
first repair started from -321.7 ps of setup and -261.4 ps of hold (the
development build's had -368.2 ps and -8.1 ps, with hold repaired in one
pass). Repair ended at -137 ps, and the incremental routes that followed,
one for each repair move, had run 49 minutes when the stage was stopped by
hand. Nothing after it could have closed a clock wire of that length.

Two placements of the top from the same floorplan database, run one after
the other with address randomization off, mirrored 9,936 cells each but
still differed in placed HPWL, so the difference is inside
``optimize_mirroring``; every step before it repeated.

Changes after the first run
---------------------------

- ``ad00043``: both C0 levels place through
  ``flow/common/place_repeatable.tcl``, which runs A0's placement script with
  ``optimize_mirroring`` left out. Two placements of the top then wrote the
  same ``place.odb`` byte for byte; the placed wire is 1.6% longer. The C0
  top's global route (``flow/fft_top_c0/clock_first_route.tcl``) stops the
  stage when a clock net's route guides are over 1.8 times its pins' box and
  100 um beyond it, after the first route and at the end of the stage.
- ``a70c4c3``: when the first route takes a clock net over that limit, the
  terminals of every net are taken off, the clock nets get theirs back and
  are routed alone, and then the other nets are routed round them. In
  ``ad00043`` the nets were made anew for this, and some got routes to only
  part of their pins (RSZ-0074 at the start of repair). On the first run's
  tree the second route left no clock net over the limit and no overflow,
  with -327.1 ps of setup and -11.1 ps of hold before repair, and the whole
  stage ended with setup met (+0.1 ps), +9.8 ps of hold and no clock net
  over the limit. Repair after the second route legalizes as it goes, so
  that stage took 22 minutes against the usual 5 to 9, and the second route
  runs only where the first one needs it. On the tree of ``ad00043``'s
  placement the first route had no clock net over the limit (-361.6 ps
  setup and -3.2 ps hold before repair).
- ``98d4eaa``: two runs of ``a70c4c3`` from identical placements wrote clock
  trees that differed in the order of the register pins on the port clock
  nets, since the C0 top's clock-tree script sorted those pins as SWIG
  handles, whose text follows the objects' addresses. It now sorts them by
  name. The netlists were the same apart from that order.

The runs at ``ad00043`` (05:42 to 06:08 UTC) and ``a70c4c3`` (06:09 to 06:30
UTC) were stopped by hand once each fault above was found, before their top
reached detailed routing. Both placed the lane and the top alike (same
``place.odb``, same lane ``cts.odb`` and ``groute.odb``).

The guard was seen to fail on the first run's global route: read on that
database it stops with ``clock_route_detours: 1 clock nets routed round``
and lists ``DETOUR net5170 100.4 469.1`` (pins' box and route in um) of
391 clock nets.

A0 and B0 in release 2.0
------------------------

A0 and B0 are built from the same inputs as in release 1.0, so release 1.0's
run (``runs/release_1_0.rst``) stands for them. On the release commit::

    $ git diff --stat e56c450 98d4eaa -- rtl eco constraints model tests/cases \
        designs/fft_lane.json designs/fft_lane_b0.json designs/fft_top.json designs/fft_top_b0.json \
        flow/stages.mk flow/signoff.mk flow/fft_lane flow/fft_top flow/common \
        ':!flow/common/timing_eco_c0.tcl' ':!flow/common/route_access.tcl' ':!flow/common/place_repeatable.tcl' \
        signoff/fft_lane.toml signoff/fft_top.toml signoff/fft_lane_b0.toml signoff/fft_top_b0.toml \
        signoff/fft_lane.limits.toml signoff/fft_top.limits.toml tb/fft_top_tb.sv
    $

The three files left out of ``flow/common`` are new since ``e56c450`` and
only C0's stages read them. Other shared files did change:

- ``tb/pending`` has one more row (``c0-lane-size``) and ``tb/README.rst``
  a section on C0; the bench and its vectors are unchanged.
- ``signoff/pending``, an empty file, was removed; the sign-off runs read
  ``tb/pending``.
- The own-check scripts ``flow/scripts/flat_timing.py``,
  ``flow/scripts/handoff.py``, ``flow/scripts/top_wire_over_lanes.py``,
  ``flow/scripts/signoff.sh``, ``tests/check_x_after_reset.sh``,
  ``tests/fault_reaction/run_fault_reaction.py`` and
  ``tests/scan_shift/check_scan_shift.sh`` gained options for C0. Their
  defaults, which the A0 and B0 targets use, are those of ``e56c450``:
  four threads a flat-timing session and ``fft_top``'s settings, the same
  design file and netlists, and the same databases.
- ``designs/update.py`` also writes the two C0 design files; the A0 and B0
  design files, which the command above compares, are unchanged.
- ``flow/scripts/top_bank_drop.py``, ``flow/scripts/unit_sizes.py`` and
  ``flow/scripts/unit_sizes.tcl`` are new, for C0's estimates and size
  tables, and ``flow/ci.mk`` runs C0's steps in CI.
- ``Makefile`` includes ``flow/c0.mk``, and ``make signoff`` runs C0's steps
  beside those of A0 and B0.

A0 and B0 were not rebuilt for release 2.0.
