Release 2.0: make signoff-c0 from a clean checkout
==================================================

Release 2.0 hands revision C0 over. It is commit ``ee9fa9f``, the commit
that its release run built. The commits after it add this record, the
README's release text, the integration notes' paragraph on C0's views and
two pictures; they change no file that a stage, a sign-off run or an own
check reads (section The release commit).

Seven runs of ``make signoff-c0`` from clean clones were started from
2026-12-22 on. The first found that the C0 flow did not repeat its top,
and three commits made the flow repeatable. The fourth and fifth, at
``98d4eaa``, were cut off when their machines were shut down. The sixth, at
``c20af38`` (whose flow is that of ``98d4eaa``, with only documents
changed), ran to the end in 190 minutes. It signed the lane off and passed
every own check, but the top's sign-off run failed its ``clocks`` group on
port skew. The port skew round that answers it passed sign-off on a copy of
that run's build. The seventh, started at ``576bd3f`` with that round, ran
on a machine whose cores took 1.9 to 2.7 times as long for each stage. Its
session ended in the top's hold round. In the next session the same
command ran again in the same clone and build folder at ``ee9fa9f``, kept
every stage whose inputs were unchanged and ran the rest: both C0 levels
read SIGNOFF PASS, every own check of C0 passed and the hand-off views were
written (section Seventh run, ended at ee9fa9f: release 2.0). A0 and B0 are
unchanged (section A0 and B0 in release 2.0), so release 1.0 stands for
them.

Each run below was ``make signoff-c0`` in a fresh clone of ``main`` at the
named commit, with ``build`` an empty folder, ``SIGNOFF_JOBS=2``, an empty
``HOME`` and nothing else set. Detailed routing ran at its fixed thread
counts (lane 8 threads on cores 0 to 7, top 7 threads on cores 8 to 14),
every other flow session at 4 threads. The summaries are
``build/signoff_run_c0/summary.txt`` as each run wrote it. Each sign-off
step is a whole ``signoff run`` without ``--record``.

Seventh run, ended at ee9fa9f: release 2.0
------------------------------------------

The seventh run's first part (next section) began at 21:01 UTC on
2026-12-22 in a fresh clone of ``576bd3f`` with an empty build folder, and
its session's end stopped it in the top's hold round at FF, after the port
skew round had written its database. At 03:09 UTC on 2026-12-23, on the
same machine and in the same clone and build folder, the clone was moved
to ``ee9fa9f`` and ``make signoff-c0`` ran again with the same settings
(``SIGNOFF_JOBS=2``, a new empty ``HOME``, nothing else set). It ended at
05:49 UTC after 159 minutes with make's exit status 0.

Why in two parts. On this machine the whole run needs about 8.3 hours of
run time (5.6 hours of the first part, 2.65 of the second), and a session
ends at 8 hours and must land its work before that. A run from an empty
folder cannot end within one session here; on the sixth run's machine it
took 190 minutes.

What the second part kept and what it ran. The flow's stages are redone
when the content of their inputs changes (``flow/scripts/stage.py``). Of
the flow files, ``ee9fa9f`` differs from ``576bd3f`` only in
``flow/fft_top_c0/final.tcl`` (section The final report's reading order);
the other changed files are ``README.md``, ``runs/`` and
``tests/c0_checks.rst``, which no stage reads. ``make.log`` lists 33 stages
as ``up to date``: every lane stage from synthesis to GDS, pictures and
routed views, and every top stage from the lane's clock-tree views through
the port skew round. It ran the top's hold round at FF (35.5 minutes), slew
round at SS (33.9), boundary hold round at FF (30.7), final (1.7), picture
(0.1) and GDS (0.4). ``flow/scripts/signoff.sh`` empties the log folder, so
every sign-off run, own check and hand-off copy below ran in the second
part, at ``ee9fa9f``. Nothing else wrote into the build folder: the first
part's probes (section The final report's reading order) read its routed
top through links and wrote their results in folders of their own.

Its summary (``build/signoff_run_c0/summary.txt``)::

    PASS    signoff-fft_lane_c0        16 min  SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS    signoff-fft_top_c0         37 min  SIGNOFF PASS fft_top_c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS    check-x-c0                  0 min
    PASS    check-c0-units              7 min
    PASS    check-fault-path-c0         0 min
    PASS    check-vt-c0                 0 min
    PASS    check-scan-shift-c0         5 min
    PASS    check-flat-timing-c0       11 min
    PASS    check-floorplan-final-c0    0 min
    PASS    check-lane-crossing-c0      0 min
    PASS    check-fault-reaction-c0    30 min
    PASS    handoff-c0                  0 min
    make signoff (release-steps-c0): 159 min, make exit 0

Repeatability. The final netlists equal, by SHA-1, those named before:

.. list-table::
   :header-rows: 1

   * - level
     - ``final.v`` (SHA-1)
     - the same netlist in
   * - lane
     - ``64d03cb1e937``
     - the fourth and sixth runs, uninterrupted from empty folders on two
       other machines, and the seventh run's first part
   * - top
     - ``81ffab3b1031``
     - the port skew round's trial on the copy of the sixth run's build,
       whose sign-off read SIGNOFF PASS with the same figures as below

The top's netlist differs from the sixth run's (``e2393f956574``) by the
port skew round's 15 buffers and the repairs of the rounds after it. Both
differ from the netlists that the recorded sign-off runs of the development
build read (lane ``212124d1fde0``, top ``ffa37c769007``), since placement no
longer mirrors cells. The figures of release 2.0 are therefore this run's,
not the development build's.

Lane (``signoff run`` in ``build/signoff_run_c0/signoff-fft_lane_c0.log``):
setup +16.3 ps at SS, hold +22.4 ps at SS and +8.0 ps at FF, port skew 36.0
ps, clock skew 57.1 ps, drop 0.46% of VDD and 0.45% of VSS (limit 0.8%),
48.3 mW at TT, 212,415 um of wire, 5,793 um2 of cells and 43,429 placed,
41,220 at synthesis.

Top (``build/signoff_run_c0/signoff-fft_top_c0.log`` and
``build/signoff/fft_top_c0/report.json``): setup +3.7 ps at SS (func), hold
+0.9 ps at SS in the shift mode and +24.7, +13.4 and +5.0 ps at SS, TT and
FF in the func mode, port skew 39.9 ps at SS, 23.2 ps at TT and 22.6 ps at
FF against 47.15 ps (0 of 423 port registers over), clock skew 115.2 ps,
drop 1.07% of VDD and 1.01% of VSS (limit 1.2%), 252.4 mW at TT with its
four lanes, 230,999 um of wire, 3,834 um2 of cells and 28,115 placed,
22,470 at synthesis. The drop and power are estimates, as the integration
notes say. The hold margin (+0.9 ps) and the port skew margin (7.2 ps) are
thin.

The flow's final report of the top (``build/fft_top_c0/reports/final_slack.txt``),
which now reads the SDC after the parasitics, gives setup +3.75 ps and hold
+1.21 ps, where the sixth run's final report, with the old order, read
-40.5 ps of setup on the port paths.

The own checks, from their logs in ``build/signoff_run_c0/``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``check-flat-timing-c0``)
     - func SS setup +3.7 ps, hold +6.3 ps; func FF hold +5.0 ps; shift SS
       setup +152.8 ps, hold +17.3 ps; shift FF hold +5.0 ps; TT recorded
       (func setup +134.6, hold +6.5 ps); no negative TNS
   * - scan shift (``check-scan-shift-c0``)
     - all 24 chains in both clocks, 0 wrong bits
   * - four-state (``check-x-c0``)
     - ``fault_code`` 00000000, cube ready 1111, ``det_valid`` 0 after
       reset, clk cycles 4 to 603 and ring_clk cycles 4 to 58 judged
   * - SLVT share (``check-vt-c0``)
     - lane 241 of 43,429 cells (0.6%), top 237 of 28,115 (0.8%), limit 25%
   * - fault path (``check-fault-path-c0``)
     - worst 4 register stages, limit 6
   * - fault reaction (``check-fault-reaction-c0``)
     - on the RTL and both final netlists: 4 cycles from every lane checker
       class, 3 from the top's, worst 4 against 6
   * - floorplan (``check-floorplan-final-c0``)
     - every item passed; bank drop estimate 0.93% VDD and 1.10% VSS with
       the M6 mesh
   * - lane crossing (``check-lane-crossing-c0``)
     - 0 um of top guides on M1 to M6 inside the four lanes
   * - unit compares (``check-c0-units``)
     - 6 passed, 0 failed
   * - hand-off (``handoff-c0``)
     - the views of both levels and their manifests in ``build/handoff/C0/``

Stage times of the second part in minutes (``make.log``): the top's hold
round 35.5, slew round 33.9, boundary round 30.7, final 1.7, picture 0.1,
GDS 0.4; those of the first part are in the next section. The hold round
that the first part's session end stopped had written nothing, and it ran
again from its start.

The pictures of the released layouts are ``runs/fft_lane_c0_release_2_0.png``
and ``runs/fft_top_c0_release_2_0.png``, copies of
``build/fft_lane_c0/reports/final.png`` and
``build/fft_top_c0/reports/final.png`` of this run.

The hand-off manifests of this run, as ``flow/scripts/handoff.py`` wrote
them, are ``runs/release_2_0_manifest_lane.tsv`` and
``runs/release_2_0_manifest_top.tsv``.

The release commit
------------------

Release 2.0 is ``ee9fa9f``. The commits after it change only records::

    $ git diff --stat ee9fa9f HEAD -- . ':!README.md' ':!runs' ':!doc/integration.rst'
    $

(run on the commit that adds this record).

To rebuild it: clone the repository, ``git checkout ee9fa9f``, leave
``build`` an empty folder (or a link to an empty one) and run ``make
signoff-c0``; ``build/signoff_run_c0/summary.txt`` lists every step.

Seventh run, first part at 576bd3f: stopped in the top's hold round
-------------------------------------------------------------------

Started at 21:01 UTC on 2026-12-22 on a new machine of the same kind (15
cores, 47 GB), whose cores are 2.0 GHz Xeon cores. Every stage took 1.9 to
2.7 times as long as in the sixth run: the lane's detailed route 47.8
minutes against 19.0, the top's 59.4 against 22.1, the top's first routed
round 94.8 against 35.4. At that rate the whole run needs about 8 hours,
more than a session can give it, so it was stopped when the session
closed. For its first 25 minutes ``.ci/run`` ran beside it, and later one
more ``.ci/run`` and a few short probe sessions at low priority (section
The final report's reading order); the thread counts of the run's own
sessions were the pinned ones.

How far it got. The lane ran to its final database, GDS and views, and
its sign-off run read SIGNOFF PASS. Of the own checks, the unit compares
and the four-state check passed; the others need the final top. The top
ran through the port skew round, and at 02:38 UTC on 2026-12-23 it
entered the hold round at FF, where the session's end stopped it. Its
setup round read setup -19.97 ps and hold +3.48 ps at SS, as in the sixth
run (-20.0 and +3.5). The port skew round found the same 423 port
registers, the worst 61.1 ps after the mean and 109 over the limit, and
moved the same 15 leaves, seven of them onto the delay chains of
``port_clock_0``, ``port_clock_2`` and ``port_clock_3``, as in its trial
on the sixth run's build. It ended as the trial did: port registers -24.2
to +40.1 ps from the mean, setup -41.04 ps and hold -53.34 ps at SS, and
0 router markers.

Stage times in minutes (``build/signoff_run_c0/make.log``):

.. list-table::
   :header-rows: 1

   * - level
     - stages
   * - lane
     - synthesis 3.5, floorplan 1.3, placement 6.7, scan 0.2, clock tree
       4.0, global route 3.9, detailed route 47.8, extraction 0.9, timing
       rounds 27.4 and 26.5, final 2.0, GDS 0.2, views 1.0, 0.7 and 0.6
   * - top
     - the lane's clock-tree views 0.5, 0.4 and 0.4, synthesis 1.3,
       floorplan 1.3, placement 3.8, scan 0.3, clock tree 7.4, global route
       10.8 (one route, no clock net over the guard's limit), detailed
       route 59.4, extraction 0.8, timing round 94.8, supply round 32.3,
       setup round 58.2, port skew round 28.8, hold round stopped

The steps that ended::

    PASS    check-c0-units              6 min
    PASS    check-x-c0                  0 min
    PASS    signoff-fft_lane_c0        15 min  SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No ``summary.txt`` was written, since the run did not end.

Repeatability. The lane's ``final.v`` is ``64d03cb1e937``, as in the
fourth and sixth runs on two other machines, and its sign-off figures are
the sixth run's: setup +16.3 ps at SS, hold +8.0 ps at FF, port skew
36.0 ps, drop 0.46% of VDD, 48.3 mW at TT, 212,415 um of wire, 5,793 um2 of
cells and 43,429 placed. The top's detailed route ended with 232,258 um and
0 markers, as in the fourth and sixth runs.

Sixth run, at c20af38: the top fails on port skew
-------------------------------------------------

Started at 16:07 UTC on a new machine of the same kind (15 cores, 47 GB),
ended at 19:18 UTC with make's exit status 2::

    PASS    signoff-fft_lane_c0         6 min  SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL    signoff-fft_top_c0         17 min  SIGNOFF FAIL fft_top_c0 (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS    check-x-c0                  0 min
    PASS    check-c0-units              2 min
    PASS    check-fault-path-c0         0 min
    PASS    check-vt-c0                 0 min
    PASS    check-scan-shift-c0         3 min
    PASS    check-flat-timing-c0        8 min
    PASS    check-floorplan-final-c0    0 min
    PASS    check-lane-crossing-c0      0 min
    PASS    check-fault-reaction-c0    17 min
    PASS    handoff-c0                  0 min
    make signoff (release-steps-c0): 190 min, make exit 2

Stage times in minutes (``build/signoff_run_c0/make.log``):

.. list-table::
   :header-rows: 1

   * - level
     - stages
   * - lane
     - synthesis 1.5, floorplan 0.5, placement 3.2, clock tree 1.7, global
       route 2.0, detailed route 19.0, timing rounds 11.4 and 10.2, final
       0.8, GDS and the three views under 0.5 each
   * - top
     - the lane's clock-tree views 0.2 each, synthesis 0.6, floorplan 0.7,
       placement 1.7, clock tree 3.6, global route 4.4, detailed route
       22.1, timing round 35.4, supply 12.9, setup at SS 25.0, hold at FF
       11.3, slew at SS 12.0, boundary hold at FF 12.5, final 0.8, GDS 0.2

Repeatability. Both final netlists equal, by SHA-1, those of the fourth
run on the other machine (lane ``64d03cb1e937``, top ``e2393f956574``), and
the top's detailed route ended with the same 232,258 um and 0 markers. They
differ from those that the recorded sign-off runs of the development
build read (lane ``212124d1fde0``, top ``ffa37c769007``), since placement no
longer mirrors cells.

Lane. SIGNOFF PASS with setup +16.3 ps at SS, hold +8.0 ps at FF, drop
0.46% of VDD, 48.3 mW at TT, 212,415 um of wire and 5,793 um2 of cells
(43,429 placed), the same as the fourth run, and port skew 36.0 ps.

Top. Every group but ``clocks`` passed, with setup +3.5 ps at SS, hold
+5.0 ps at FF, drop 0.96% of VDD and 252.2 mW at TT. The failing items::

    fail port_skew/func/SS/clk: 0.061062 ns (at most 0.04715), u_detection_fifo.queue[12]$_DFFE_PP_/CLK at 0.5811, mean 0.52; 109 of 423 port registers over
    fail port_skew/func/TT/clk: 0.054729 ns (at most 0.04715), u_detection_fifo.queue[12]$_DFFE_PP_/CLK at 0.4475, mean 0.3928; 41 of 423 port registers over
    fail port_skew/func/FF/clk: 0.051467 ns (at most 0.04715), u_detection_fifo.queue[12]$_DFFE_PP_/CLK at 0.372, mean 0.3205; 13 of 423 port registers over

All 109 registers over the limit at SS are queue registers of the
detection FIFO, on ten leaves of the register tree, 47 to 61 ps after the
mean. ``det_ready`` reaches them through the FIFO's write enable, so
sign-off counts them as port registers. The C0 top's clock-tree stage
balances only the registers within six gates of a port (237 of them, all
within 23.4 ps of the mean at the tree), and the queue registers are
further in. The five on ``clknet_leaf_1_clk_regs`` sit behind a repeater
(``wire5175``, 34.6 ps) on the long branch to the FIFO. The development
build's sign-off passed this item on its own placement, which mirrored
cells, so it was not seen before this run.

The flow's final report read -40.5 ps of setup at SS again, on
``det_ready`` to ``det_data[30]``. ``flow/scripts/port_budget_order.tcl``
reads the final database both ways. With the parasitics before the SDC,
as sign-off reads them, the port budgets count from
``u_cfar_threshold.stage_center[113]`` (clock at 554.1 ps at SS) and the
worst setup at SS is +3.5 ps, on the power sum's residue check, equal to
sign-off's. With the SDC first and both corners loaded, as ``final.tcl``
reads them, they count from a detection FIFO register 62 ps later, and the
input paths from ``det_ready`` read -40.5 ps.

The run's hand-off views were written, but they come from a top that is
not signed off.

Fix after the sixth run
-----------------------

The C0 top gets one more routed round, ``fft_top_c0.port_skew_eco``
(``flow/fft_top_c0/port_skew_eco.tcl``), between the setup round at SS and
the hold round at FF. It reads the setup round's database at SS with the
parasitics before the SDC, takes as port registers every register that
the timer finds on a path from ``cube*`` or ``det_ready`` or to
``cube*_ready``, ``det_valid``, ``det_data`` or ``fault_code``, and stops
if it finds fewer than 400. It found the 423 that sign-off counts. Each
leaf whose port registers are more than 25 ps after the mean gets a buffer
of the leaf driver's size at those registers, fed from the clock net within
50 um that brings them nearest the mean. The hold, slew and boundary rounds
then run as before on its database.

The fix was tried on a copy of the sixth run's build folder, so that the
stages up to the setup round were the release run's own. Its figures:

.. list-table::
   :header-rows: 1

   * - database
     - port registers (ps from the mean at SS)
     - setup at SS (ps)
     - hold at SS, FF (ps)
   * - setup round (release run)
     - -23.3 to +61.1, 109 over 47.15
     - -20.0
     - +3.5 (SS)
   * - port skew round, 15 leaves moved, 35 nets routed again, 0 markers
     - -24.2 to +40.1
     - -41.0
     - -53.3 (SS)
   * - slew round (after the hold round's 383 buffers)
     -
     - +4.7
     - +0.9, +0.8
   * - final
     - +39.9 at most (sign-off), 0 over
     - +3.7
     - +0.9, +5.0

The setup and hold figures are those of ``flow/scripts/port_budget_order.tcl``
with the parasitics read first. Moving the FIFO's queue registers earlier
broke hold on the scan links out of the FIFO (-53.3 ps at SS from
``u_detection_fifo.queue[110]`` to ``u_bank_memory.read_register[61]``),
and loading the source nets slowed the registers after them (-41.0 ps of
setup on ``u_core_reset.reset_n_synchronized`` to a channel's
``cfg_inject``). The later rounds repaired both. Seven of the fifteen new buffers were fed from the
delay chains of three port register groups, whose 60 registers (``det_data``
among them) moved from +8.3 ps at most to +40.1 ps after the mean. That
is within the limit but leaves 7 ps, and a later version should take its
sources outside those chains.

The first version of the round looked the registers up by their escaped
names, found 13 of them and moved nothing. It now stops below 400. That
stop was seen to fail on a bad input in the next session (73 found,
``tests/c0_checks.rst``, section Port registers of the port skew round).

On the fixed top (``final.v`` ``81ffab3b1031``), ``signoff run
signoff/fft_top_c0.toml`` in that copy read::

    SIGNOFF PASS fft_top_c0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    port_skew/func/SS/clk pass 0.039907 ns (at most 0.04715), det_data[18]$_DFFE_PP_/CLK at 0.5599, mean 0.52; 0 of 423 port registers over

Port skew is 23.2 ps at TT and 22.6 ps at FF. Setup is +3.7 ps and hold
+0.9 ps (at SS), the drop 1.07% of VDD against 0.96% before (the limit is
1.2%), power 252.4 mW at TT, and 28,115 cells are placed against 27,871.
The hold margin is thin. ``make -j4 checks-c0`` was started on that copy,
but the machine was shut down before it ended, and no result of it
survives: the own checks were not rerun on the fixed top there.

This is a trial on a copy, not a release. Release 2.0 needs a run of
``make signoff-c0`` from a clean clone at a commit with the round.

The final report's reading order
--------------------------------

``flow/fft_top_c0/final.tcl`` now reads the SDC after the parasitics, as
sign-off does, so that the port budgets count from the register that
sign-off's order picks. The final database, DEF, netlist and SPEF do not
change: ``final.tcl`` of ``576bd3f`` and the new one, each run on the
seventh run's routed top (``route.odb``, before the routed rounds, with the
lane's clock-tree views), wrote byte-identical ``final.odb``, ``final.def``
and ``final.v``, and SPEF that differ only in the ``*DATE`` line. Their
reports differ only on the port paths (setup TNS -34.59 ps against -23.96
ps; the worst setup, -23.96 ps, is not on a port path on that database).

``flow/scripts/port_budget_order.tcl`` on the new ``final.odb`` and SPEF,
with ``report_checks -from [get_ports det_ready]`` added:

.. list-table::
   :header-rows: 1

   * - order, corners
     - reference register (``clk``)
     - its clock at SS (ps)
     - worst setup from ``det_ready`` (ps)
   * - SDC first, SS
     - ``u_detection_fifo.u_check_read...g_node[0].high``
     - 587.0
     - -5.6
   * - SDC first, SS and FF (the old ``final.tcl``)
     - the same
     - 587.0
     - -5.6
   * - parasitics first, SS (sign-off's order)
     - ``u_power_sum.u_check_total...g_node[3].high``
     - 532.0
     - +49.4
   * - parasitics first, SS and FF (the new ``final.tcl``)
     - ``u_power_sum.u_check_total...g_node[7].low``
     - 532.4
     - +49.1

With both corners loaded the new order picks another register than one
corner does, 0.4 ps later at SS, so the final report's port paths can
still read up to about half a picosecond apart from sign-off's.

Fifth run, at 98d4eaa: cut off
------------------------------

Started at 11:49 UTC on 2026-12-22 on a new machine. By 12:40 the lane was
routed in 23.1 minutes and the top's global route was done. The machine
was shut down before 16:00 UTC with its build folder, and no summary of it
survives.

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

    $ git diff --stat e56c450 ee9fa9f -- rtl eco constraints model tests/cases \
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
