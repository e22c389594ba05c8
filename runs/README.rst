Runs
====

One row for each run that decided something. Timing is at SS, with FF in
parentheses where it was read. Rows before the clock trees use ideal clocks
and estimated parasitics, and routed rows use extracted parasitics. Area is
the standard-cell area with taps and macros, and DRC counts the router's
markers. Each record has the reports' lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane, first synthesis
     - ``70b48b4``
     - synthesis, stopped at 16.7 min
     -
     -
     -
     -
     -
     -
     - lane_synthesis.rst
   * - lane, ``BF_WIDTH`` 18
     - ``d26847e``
     - placement
     - -22.5
     - -233
     - +10.4
     -
     - not run
     - 7,450 (43%)
     - lane_placement.rst
   * - lane, ``BF_WIDTH`` 17, no repair
     - ``86ad1f2``
     - placement
     - -74.2
     - -1,163
     -
     -
     - not run
     -
     - lane_placement.rst
   * - lane, ``BF_WIDTH`` 17, setup repair
     - ``f33b697``
     - placement
     - -4.3
     - -11.9
     - +10.5
     -
     - not run
     - 7,450 (43.1%)
     - lane_placement.rst
   * - top, first
     - ``f218c5b``
     - placement
     - -288
     - -21,762
     - +16.7
     - 4,679
     - not run
     - 76,730 (59%)
     - top_placement.rst
   * - top, pipelined RTL, real M6 abstract
     - ``88b47d9``
     - placement
     - +79.5
     - 0
     - +16.4
     - 0
     - not run
     - 72,189 (59%)
     - top_placement.rst
   * - top, detection registers by pin
     - ``061fd11``
     - placement
     - +87.9
     - 0
     - +16.5
     - 0
     - not run
     - 72,186 (59%)
     - top_placement.rst
   * - lane, scan chains and clock tree
     - ``f04f170``
     - clock tree
     - -1.9 (FF +193.6)
     - -2.6
     - +11.8 (FF +6.9)
     -
     - not run
     - 7,229 (44%)
     - lane_cts_route.rst
   * - lane, first routing
     - ``f04f170``
     - detailed route, stopped at iteration 1
     - -57.6 (global route)
     - -5,490
     - -2.0
     - 0
     - 11,625 router markers
     -
     - lane_cts_route.rst
   * - lane, routed
     - ``783426c``
     - detailed route, GDS
     - +18.6 (FF +204.7)
     - 0
     - -3.1 (FF +2.4)
     - 0
     - 0 router markers
     - 7,252 (45%)
     - lane_route.rst
   * - lane, two timing ECO rounds
     - ``0150d7b``
     - final, GDS, routed views, whole sign-off run (ir open)
     - +19.1 (FF +205.5)
     - 0
     - +26.0 (FF +5.6)
     - 0
     - 0 router markers
     - 7,271 (45%)
     - lane_route.rst
   * - top, first routing, netlist before freeze
     - ``31b119d``
     - final, GDS, partial sign-off
     - -41.7
     - -1,540
     - -27.2 (FF -17.7)
     - 0
     - 0 router markers
     - 72,755 (59%)
     - top_route.rst
   * - top, frozen RTL
     - ``342e8ad``
     - global route, stopped in repair
     - +2.7 (clock tree)
     - 0
     - +7.9 (clock tree)
     - 136
     - not run
     - 72,640 (59%)
     - top_route.rst
   * - lane, register-file grid
     - ``6cced7b``
     - final, GDS, routed views, whole sign-off run: SIGNOFF PASS
     - +19.0 (FF +205.8)
     - 0
     - +25.2 (FF +6.5)
     - 0
     - 0 router markers
     - 7,272 (45%)
     - lane_route.rst
   * - top, routed lane's views, new grid
     - ``5fbd8af``
     - final (from the detailed route), GDS, whole sign-off run: FAIL on
       slack, electrical, clocks and drc
     - -435.3 (FF -36.6)
     - -19,621
     - -158.7 (FF -207.7)
     - 291
     - 0 router markers
     - 72,763 (59%)
     - top_route.rst
   * - lane, one-row register-file vias, rebuilt from its floorplan
     - ``85f45aa``
     - final, GDS, routed views, whole sign-off run: SIGNOFF PASS
     - +19.0 (FF +205.8)
     - 0
     - +25.2 (FF +6.5)
     - 0
     - 0 router markers
     - 7,272 (45%)
     - lane_route.rst
   * - top on one lane channel, first final
     - ``cea2abc``
     - timing ECO, final, GDS, whole sign-off run: FAIL on ir, slack,
       electrical (and two stale pending rows)
     - -0.1 (FF +217.6)
     - -0.1
     - +11.8 (FF -5.8)
     - 0
     - 0 router markers
     - 124,015 box, short leg 28.1%
     - top_channel.rst
   * - top on one lane channel, final
     - ``a607ef8``
     - supply, setup, hold and slew rounds, final, GDS, whole sign-off run:
       SIGNOFF PASS
     - +8.6 (FF +204.8)
     - 0
     - +10.3 (FF +6.3)
     - 0
     - 0 router markers
     - 124,015 box, 28,903 cells
     - top_channel.rst
   * - lane B0, ECO A on the final A0 lane
     - ``4e545e5``
     - ECO, final, GDS, routed views, whole sign-off run: SIGNOFF PASS
     - +19.1 (FF +211.4)
     - 0
     - +25.0 (FF +6.0)
     - 0
     - 0 router markers
     - 160 cells added, 0 moved
     - eco_b0.rst
   * - top B0, ECO B on the final A0 top
     - ``4e545e5``
     - ECO, final, GDS, whole sign-off run: SIGNOFF PASS
     - +8.8 (FF +205.1)
     - 0
     - +10.3 (FF +8.0)
     - 0
     - 0 router markers
     - 274 cells added, 248 removed, 0 moved
     - eco_b0.rst
   * - ``make signoff`` on the build folder, both revisions
     - ``b052a5e`` to ``cebce93``
     - four whole sign-off runs, 15 own checks and the hand-off: every step
       passes after the two lane steps were repeated
     -
     -
     -
     -
     -
     -
     - make_signoff.rst
   * - release 1.0, ``make signoff`` on a clean checkout, both revisions
     - ``ef344a2``
     - every stage of both revisions rebuilt from an empty build folder;
       four whole sign-off runs at SIGNOFF PASS, 15 own checks and the
       hand-off pass
     - lane +19.0, top +8.6, lane B0 +19.1, top B0 +8.8
     - 0
     - lane +6.4, top +1.3, lane B0 +6.0, top B0 +0.9 (sign-off's worst)
     - 0
     - 0 router markers
     -
     - release_1_0.rst
   * - sign-off, function and early
     - ``dcbb974`` to ``86ad1f2``
     - lock, design, bench, mutants, early
     -
     -
     -
     -
     -
     -
     - signoff_trial.rst
   * - C0 lane synthesis, flat and by unit
     - ``62bb8f8``
     - synthesis; 41,220 cells (B0 48,897), 47,720 by unit (B0 59,577)
     -
     -
     -
     -
     -
     - 5,229 logic
     - c0_synthesis.rst
   * - C0 lane, frozen RTL
     - ``62bb8f8``
     - global route, with scan and clock tree
     - +0.04 (placed +0.6)
     - 0
     - +19.9 (+6.2)
     - 0
     - not run
     - 6,438 (45%)
     - c0_placement.rst
   * - C0 top, 42,920-cell lane, clock on M4 to M7
     - ``fceef4f``
     - global route
     - -4.1 (placed -40.0)
     - -6.8
     - (+7.9)
     - 0
     - not run
     -
     - c0_placement.rst
   * - C0 top, frozen lane, clock on M4 to M7
     - ``0925a49``
     - global route, stopped in hold repair
     - -379.5 before repair, -214 after
     - -8,061
     - -341.8
     - 0
     - not run
     -
     - c0_placement.rst
   * - C0 top, frozen lane, clock on M5 to M7
     - ``ad42deb``
     - global route, repaired twice
     - +0.08 (placed -16.7)
     - 0
     - +9.3 (SS and FF)
     - 0
     - not run
     - 65,085 (59%)
     - c0_placement.rst
   * - C0 lane, detailed route
     - ``0de869c``
     - detailed route
     - +20.9
     - 0
     - +1.9
     - 0
     - 0
     -
     - c0_route.rst
   * - C0 lane, first round, A0's script
     - ``0de869c``, ``20199af``
     - timing round, stopped by DRT-1231 and then 137 markers
     - +19.7
     - 0
     - -9.8
     - 0
     - 137
     -
     - c0_route.rst
   * - C0 lane, rounds with clock nets at the default rule
     - ``bf2de41``
     - final, SIGNOFF PASS
     - +21.5
     - 0
     - +19.8 (+10.0)
     - 0
     - 0
     - 5,790 (45%)
     - c0_route.rst
   * - C0 top, detailed route
     - ``0de869c``
     - detailed route
     - -9.6
     - -13.3
     - -4.0
     - 0
     - 0
     -
     - c0_route.rst
   * - C0 top, trial final after the first SS and FF rounds
     - ``73bd1d0``
     - trial sign-off without drc
     - -2.3
     - -2.3
     - +9.9 (+2.1)
     - 0
     - not run
     - 3,787
     - c0_route.rst
   * - C0 top, boundary hold round, final
     - ``0a95112``
     - final, SIGNOFF PASS
     - +5.8
     - 0
     - +4.7 (+7.3)
     - 0
     - 0
     - 3,800
     - c0_route.rst

   * - release 2.0, sixth run, ``make signoff-c0`` on a clean checkout
     - ``c20af38``
     - both C0 levels to GDS; lane SIGNOFF PASS, every own check passes;
       top SIGNOFF FAIL on port skew (61.1 ps at SS)
     - lane +16.3, top +3.5
     - 0
     - lane +8.0 (FF), top +5.0 (sign-off's worst)
     - 0
     - 0 router markers
     - 3,813 (top)
     - release_2_0.rst
   * - C0 top, port skew round, on a copy of the sixth run's build
     - ``405832d``
     - final, SIGNOFF PASS, port skew 39.9 ps
     - +3.7
     - 0
     - +0.9 (sign-off's worst)
     - 0
     - 0 router markers
     - 3,834 (top)
     - release_2_0.rst
   * - release 2.0, seventh run, ``make signoff-c0`` on a clean checkout,
       on a machine 1.9 to 2.7 times slower
     - ``576bd3f``
     - lane to GDS, SIGNOFF PASS, ``final.v`` as before; top through the
       port skew round, cut off in the hold round at the session's end
     - lane +16.3, top -20.0 after the setup round
     - lane 0, top -20.6
     - lane +8.0 (FF), top +3.5 after the setup round
     - 0
     - 0 router markers
     - lane 5,793; top not read
     - release_2_0.rst
   * - release 2.0, seventh run ended: the same command again in the same
       clone and build folder, keeping the 33 stages whose inputs were
       unchanged
     - ``ee9fa9f``
     - both C0 levels to GDS, SIGNOFF PASS at both, every own check passes,
       hand-off views written; top ``final.v`` equal to the trial's
     - lane +16.3, top +3.7
     - 0
     - lane +8.0 (FF), top +0.9 (sign-off's worst)
     - 0
     - 0 router markers
     - lane 5,793; top 3,834
     - release_2_0.rst
   * - D0 synthesis levers, lane and top, each to the clock tree
     - ``93e2956``
     - clock tree and hold repair, one build for each lever set
     - lane +1.5 with the adder map and delay target (C0 +0.1)
     - 0
     - lane +7.9 (FF)
     -
     -
     - lane 5,173 after the tree (C0 5,753)
     - d0_synthesis.rst
   * - D0 lane, frozen netlist
     - ``167a48d``
     - global route
     - placed +3.4, tree +1.5, routed +0.70
     - 0
     - +10.2 (+10.0)
     - 0
     -
     - 5,848
     - d0_placement.rst
   * - D0 top, frozen netlists, corrected lane views
     - ``4b6a3d7``
     - global route
     - placed -7.4, tree +2.9, routed +0.16
     - placed -30.1, then 0
     - +23.1 (+10.05)
     - 0
     -
     - 58,863
     - d0_placement.rst
   * - D0 lane, second timing round's database
     - ``d341560``
     - sign-off, failed on static drop (VSS 0.94%)
     - +18.7
     - 0
     - +22.2 (+8.1)
     - 0
     - 0 router markers
     -
     - d0_route.rst
   * - D0 lane, supply round
     - ``d341560``
     - sign-off, SIGNOFF PASS
     - +18.7
     - 0
     - +25.9 (+8.4)
     - 0
     - 0 router markers
     - 5,200
     - d0_route.rst
   * - D0 top with its mends, supply round's database
     - ``d341560``
     - sign-off, failed on slew at SS (14 drivers)
     - +16.8
     - 0
     - +9.7 (sign-off's worst)
     - 0
     - 0 router markers
     -
     - d0_route.rst
   * - D0 top with its mends, slew round
     - ``d341560``
     - sign-off, SIGNOFF PASS
     - +12.7
     - 0
     - +6.1 (FF, sign-off's worst)
     - 0
     - 0 router markers
     - 3,427
     - d0_route.rst
   * - D0 lane, final, with the locked outline goal
     - ``6a69941`` (limits of ``4ddfbec``)
     - sign-off, SIGNOFF PASS, die 13,504 um2 of at most 13,510
     - +18.7
     - 0
     - +25.9 (+8.4)
     - 0
     - 0 router markers
     - 5,200
     - d0_route.rst
   * - D0 top, final, with the locked outline goal
     - ``ba1eb10``
     - sign-off, SIGNOFF PASS, box 102,340 um2 of at most 102,400
     - +12.7
     - 0
     - +6.1 (FF, sign-off's worst)
     - 0
     - 0 router markers
     - 3,427
     - d0_route.rst
   * - ``make signoff-d0``
     - ``ba1eb10``
     - both levels SIGNOFF PASS, every own check of D0 passed
     - +12.7
     - 0
     - +6.1 (FF, sign-off's worst)
     - 0
     - 0 router markers
     -
     - d0_route.rst

The top's area and utilization are over its whole core, lanes and macros
included. The foot alone is at 28.4%.
