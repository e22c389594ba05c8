Revision D0: mends, detailed route and sign-off
===============================================

D0's top RTL is C0's with three mends (``rtl_d0/top/``), made for faults
that simulation found at ``fft_top``'s ports: a core reset of one or two
cycles misplaced every later frame, ``BF_WIDTH`` did not reach the lanes, and
an ``INJECT`` or ``FAULT_CLEAR`` served in the first ``ring_clk`` cycle after a
ring reset carried the reset payload. The lane's RTL is unchanged, so the
lane's netlist is the one frozen at ``167a48d`` (``3f12055a269c``), and only
the top was synthesized again. Both levels were then built from the floorplan
to GDS and signed off in the build of ``d341560`` (section Build). Timing is
at SS unless FF is named. The routed rows use extracted parasitics.

The mends
---------

The lanes take their reset two cycles after the top: ``lane_rst_n`` is one
register in ``lane_channel`` and the lane registers it again. After a reset
of one or two cycles the channel was already running while the lanes still
put out power words from before their reset, and the capture took one of
them as the first word of a frame. Each channel now holds its lane-output
registers (``pwr_valid``, ``flt_class`` and the ``st_*`` strobes) clear while
the top's reset or either of the two later copies of it is high, so nothing
in the top sees a lane output from before the lanes' reset, whatever the
pulse width. The lanes' inputs already wait for ``cube{k}_ready``, which
rises only after the configuration is reloaded.

``fft_top`` now passes ``BF_WIDTH`` to ``u_lane0`` to ``u_lane3``. The
hardened lanes are built at the delivered width of 17, and the top's
synthesis sees them as black boxes from their timing view, which has no
parameter, so it drops the override there (``slang_options`` in
``flow/fft_top_d0/setup.tcl``).

In ``request_crossing`` the payload register cleared while ``ring_rst_late``
was high, and that clear came before the load. ``ring_rst_late`` is still high
in the first cycle in which node 0 serves commands, so such a command
launched with ``RESET_VALUE``. The load now comes first. The clear still
follows a ring reset by one cycle when no command starts, so a copy in
flight is never torn. The same module carries ``COMMIT``, ``INJECT`` and
``FAULT_CLEAR``.

The synthesized top has 18,453 cells (18,426 at the freeze). Sign-off's
``rtl`` proof of the new netlist against D0's RTL passed 6 of 6 items on the
floorplan's database in 45 s. The bench runs that show each fault fail on
C0's RTL and pass on D0's RTL and on D0's synthesized netlists
(``tests/d0_bench.rst``).

Lane
----

The lane's floorplan, placement, tree and global route repeat
``runs/d0_placement.rst`` on the same netlist. Detailed routing took 16.8
minutes at eight threads and left no marker. On the routed database the lane
read +18.8 ps of setup and -7.2 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup (ps)
     - hold FF (ps)
   * - detailed route
     - 184,930 um of wire, 0 markers
     - +18.8
     - -7.2
   * - first timing round
     - three register-file clock buffers, port buffers, 151 hold buffers for
       144 endpoints
     - +18.8
     - -11.0
   * - second timing round
     - 48 hold buffers for 67 endpoints
     - +18.7
     - +8.1
   * - supply round
     - two register-file clock buffers moved beside the core straps
     - +18.7
     - +7.9

The first round judged its hold repair on estimated wires for the nets that
it had just changed, and read +10.0 ps. Once routed and extracted, the new
clock buffer of BF3's register file put ``wdata_in[34]`` 11.0 ps short, so a
second round repairs on the parasitics extracted after the first, as in C0.

A sign-off run on the second round's database failed only on static drop:
VSS read 0.94% (limit 0.8%) at ``regfile_clock_buffer_0``. That BUFx8 stood
2 um west of BF1's register file pins, above the file's column and west of
the first core strap at x 12.1 um, where the row rails are fed only from the
east (the drop along the row fell from 6.57 mV at the buffer to 3.4 mV at
x 10.4 um). The supply round (``flow/d0/supply_eco.tcl``, C0's top supply
round for either level) moves every such buffer beside the nearest core
strap, here two of them by 4.92 and 6.16 um. The lane's sign-off run then
read:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 737 s
    SIGNOFF PASS fft_lane_d0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=34713 die_area_um2=13504 ... cell_area_um2=5200.1 wire_length_um=1.8493e+05 power_mw=46.257
      period_ns=0.943 setup_slack_ns=0.018693 hold_slack_ns=0.008441 timed_endpoints=18248

Setup +18.7 ps, hold +8.4 ps at FF, port skew 33.8 ps (limit 47.15), drop
0.46% on VDD and 0.45% on VSS, 46.3 mW at TT. The final netlist has 36,915
cells (``bc6f5cb48f2a``), SLVT 0.2%.

Top
---

The top was placed, stitched, clock-tree-built and globally routed as in
``runs/d0_placement.rst``, on the new netlist. The floorplan checks passed
(mouth 331 nets on 529 free tracks, 63%, and 229 long ones on 310, 74%). The
tree balanced all 423 port registers with no leaf off the mean of 484.5 ps,
and global route read +15.8 ps and +9.4 ps of hold with no overflow.
Detailed routing took 21.1 minutes at seven threads and left no marker.

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup (ps)
     - hold (ps)
   * - detailed route
     - 197,910 um of wire, 0 markers
     - +22.8
     - -4.7
   * - timing round, both corners
     - register-file clock buffers, port buffers, 9 drivers resized for
       slew, 119 hold buffers for 136 endpoints
     - +22.7
     - +8.9
   * - supply round
     - four register-file clock buffers moved beside the core straps
     - +22.7
     - +5.4
   * - SS round
     - ``repair_design`` at 290 ps (123 buffers on 68 nets), 22 drivers
       sized up
     - +14.9
     - +18.9 SS
   * - slew round at SS
     - every driver of a pin over 290 ps sized up one step, setup repair
     - +13.2
     - +20.5 SS

The timing and supply rounds read the routed lane's views, so they ran again
once the lane's supply round had changed them. A sign-off run on the supply
round's database failed only on slew at SS: 14 drivers over 320 ps, the worst
``place2636`` at 406 ps, BUFx2 repeaters on the lane input nets across the
channel. C0 met the same. The SS round's repair inserted buffers judged on
estimated wires, and once routed three drivers were still over
(``place2660`` at 361 ps). The slew round then sized up the drivers of every
pin over 290 ps, and sign-off's electrical items passed. The final database
comes from the slew round (``TOP_D0_FINAL_SOURCE``). The FF round of the
flow (``fft_top_d0.hold_eco``) was not needed and is not in the build.

The top's final report reads setup +12.55 ps and hold +4.71 ps (both corners
in one session), and sign-off setup +12.7 ps and hold +6.1 ps. The final
netlist has 23,130 cells (``5eade5d1360c``), SLVT 0.2%.

The top's sign-off run (``--record``) on the final database:

.. code-block:: text

    PASS  clocks       16 of 16 items passed, 212 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 760 s
    figures: ... synth_cells=18453 die_area_um2=1.0234e+05 ... cell_area_um2=3427.3 wire_length_um=1.9795e+05
      power_mw=243.56 period_ns=0.943 setup_slack_ns=0.01274 hold_slack_ns=0.006097 timed_endpoints=19502
    SIGNOFF PASS fft_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +12.7 ps at SS (``det_ready`` to the detection FIFO), hold +6.1 ps at
FF (lane 2's ``pwr_data[26]`` into its capture register), port skew 29.2 ps
at SS against 47.15 (C0: 39.9), drop 0.86% on VDD and 0.78% on VSS, 243.6 mW
at TT with the four lanes (est.), coverage 884 of 884 lines and 305 of 305
branches, mutants 30 of 30 and 20 of 20. The ``rtl`` group proved 4,654
registers and 110 outputs equal to D0's RTL.

Build
-----

Stage times in minutes, at four threads except detailed routing and the
rounds:

.. list-table::
   :header-rows: 1

   * - level
     - stages
   * - lane
     - synthesis 1.0, floorplan 0.4, placement 2.1, scan 0.1, clock tree 1.4,
       global route 1.2, detailed route 16.8, timing rounds 12.5 and 12.7,
       supply round 9.6, final 0.9, GDS 0.1, views 0.3 to 0.5 each
   * - top
     - synthesis 0.2, floorplan 0.7, placement 1.5, scan 0.1, clock tree 2.2,
       global route 1.4, detailed route 21.1, timing round 12.7 and 13.8,
       supply round 11.3, SS round about 25, slew round about 13, final 0.7,
       GDS 0.2

make signoff-d0
---------------

``make signoff-d0`` ran at ``94bfcd0`` in the same build folder, whose stages
were all up to date, with ``SIGNOFF_JOBS=4``, and took 24 minutes:

.. code-block:: text

    PASS    signoff-fft_lane_d0         7 min  SIGNOFF PASS fft_lane_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS    signoff-fft_top_d0         15 min  SIGNOFF PASS fft_top_d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS    check-x-d0                  0 min
    PASS    check-units-d0              3 min
    PASS    check-fault-path-d0         0 min
    PASS    check-vt-d0                 0 min
    PASS    check-scan-shift-d0         4 min
    PASS    check-flat-timing-d0        6 min
    PASS    check-floorplan-final-d0    0 min
    FAIL    check-lane-crossing-d0      0 min
    PASS    check-fault-reaction-d0    17 min
    PASS    check-d0-bench              0 min
    PASS    check-d0-bench-w20          0 min
    PASS    check-d0-bench-gates        7 min
    PASS    handoff-d0                  0 min
    make signoff (release-steps-d0): 24 min, make exit 2

Flat timing on the final databases read func SS setup +12.7 ps and hold
+22.6 ps, and hold +8.3 ps at FF, where sign-off reads +6.1 ps through the
lanes' views. The injections reacted within 4 cycles from a lane checker and
3 from a top checker, on the RTL and on the final netlists, with the same 12
detections. The fault path is at most 4 register stages, SLVT 0.2% at both
levels.

The first run of ``make signoff-d0``, at ``d341560`` with two jobs, started
both sign-off runs at once. The top's ``levels`` check and its power read the
lane's own report, which the lane's run had just emptied, so the top failed
``levels`` (no run of the lane's own had judged its GDS) and ``record``
(58.5 mW against the recorded 243.6, without the lanes). It was stopped, the
top's step now waits for the lane's (``flow/signoff_d0.mk``), and the run
above followed. C0's release file has the same order of steps and was left
as released.

Sign-off under the outline goals
--------------------------------

The lock was copied again at ``4ddfbec``: the D0 limits now hold the
outlines of D0's netlist freeze as goals, the lane's die at most 13,510 um2
and the top's box at most 102,400 um2. No other locked file changed
(``signoff lock``: 0 of 98 locked files missing or changed). No stage ran
again; the runs below read the final databases of the build of
``d341560``.

The route-guide failure above was in the check. The 200 guide pieces that
it counted, 100 in lane 0 and 100 in lane 1, are each the gcell of its own
net's north pin on M5. The pins are 0.384 um deep, and lanes 0 and 1 end at
y = 83.97 um, 0.18 um into a row of the global router's grid (rows of
0.57 um from 0), so each pin's centre lies 12 nm inside the second row from
the edge and the guide that reaches the pin holds that row. C0's lanes end
where their pins lie in the edge row. ``check-lane-crossing-d0`` now runs
the script with ``--pin-gcells`` (``ba1eb10``), which also allows the gcells
of a guide's own net's lane pin on the pin's layer and counts the rest as
before. Its failing runs on edited copies of the guides are in
``tests/d0_checks.rst``. On the top's guides it reads::

    u_lane0    M5           0.00      0        100
    u_lane1    M5           0.00      0        100
    4 lanes, 206747 guides, 0.00 um of top guides on M1 to M6 inside them
    PASS: no top guide inside a lane on M1 to M6

Recorded sign-off runs with the copied limits, ``--record``: the lane's at
``6a69941`` with the limits that ``4ddfbec`` commits, the top's at
``ba1eb10``. Their rows in ``runs/signoff.csv`` are unchanged, since every
figure is the same as in the first recorded runs.

.. code-block:: text

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS fft_lane_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fft_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goal items in the runs' ``report.json``: the lane's ``die_area_um2``
"13504 (at most 13510)"; the top's ``die_area_um2`` "1.0234e+05 (at most
1.024e+05)" and ``bench_range_bin_cycles`` "1024 (at most 1024)". Every
other figure is that of the first recorded runs: lane setup +18.7 ps, hold
+8.4 ps, 46.3 mW; top setup +12.7 ps, hold +6.1 ps, 243.6 mW.

``make signoff-d0`` then ran at ``ba1eb10`` in the same build folder, whose
stages were all up to date, with ``SIGNOFF_JOBS=4``, and took 27 minutes:

.. code-block:: text

    PASS    signoff-fft_lane_d0         6 min  SIGNOFF PASS fft_lane_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS    signoff-fft_top_d0         17 min  SIGNOFF PASS fft_top_d0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS    check-x-d0                  0 min
    PASS    check-units-d0              3 min
    PASS    check-fault-path-d0         0 min
    PASS    check-vt-d0                 0 min
    PASS    check-scan-shift-d0         3 min
    PASS    check-flat-timing-d0        6 min
    PASS    check-floorplan-final-d0    0 min
    PASS    check-lane-crossing-d0      0 min
    PASS    check-fault-reaction-d0    20 min
    PASS    check-d0-bench              0 min
    PASS    check-d0-bench-w20          0 min
    PASS    check-d0-bench-gates        7 min
    PASS    handoff-d0                  0 min
    make signoff (release-steps-d0): 27 min, make exit 0

Both levels judged the outline goals (``goals``), the top its lanes'
reports (``levels``) and both compared their figures with the recorded ones
(``record``, 19 and 20 items). Flat timing read the same as at ``94bfcd0``:
func SS setup +12.7 ps and hold +22.6 ps, hold +8.3 ps at FF. The
injections reacted within 4 cycles on the RTL and the final netlists, with
the same 12 detections.

What was not run or failed
--------------------------

- No ``make signoff-d0`` has run from an empty build folder; both runs above
  found every stage up to date.
- The width case runs on the RTL only, since the netlists are built at
  ``BF_WIDTH`` 17.
