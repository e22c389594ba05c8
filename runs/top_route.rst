Top scan chains, clock tree and routing
=======================================

This run takes the placed top (WNS +87.9 ps with ideal clocks) through scan
stitching, the clock trees, global and detailed routing, fill, extraction
and GDS. The lanes are hard blocks, timed by their Liberty views.

Scan chains
-----------

The 4,576 scan flops of the top are ordered by row, snaking, separately for
each clock, and cut into chains of about equal length. Chains 16 to 22 hold
the ``clk`` flops and chain 23 the ``ring_clk`` flops, so no chain mixes the
clocks and none needs a lockup latch. The lanes' own 16 chains reach
``scan_in`` and ``scan_out`` 0 to 15 through the RTL's connections.

A synchronizer's first stage may only feed its second stage, so the stitcher
finds the second stage from the first stage's output and keeps the pair next
to each other in the chain. No chain can then end on a first stage. This kept
125 pairs together.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 15
     - ``clk`` (in the lanes)
     - 1,195 or 1,196
   * - 16 to 22
     - ``clk``
     - 584 or 585
   * - 23
     - ``ring_clk``
     - 482

The unused scan inputs 16 to 23 had no port buffer, since nothing read them
before stitching, and each got a ``BUFx4``.

Clock trees
-----------

The register files' and the lanes' clock pins are taken off the net before
the tree is built. The register files go back on the nearest leaf of the
register tree, as in the lane. The lanes get a branch of their own, which
is a root buffer at the ``clk`` pin and a trunk to one buffer at each lane's
clock pin. We then compare the lane pins' arrival plus the lane's insertion
delay (read from the ``clock_tree_path`` arcs of its Liberty view) with the
mean arrival at the top's registers, and add delay buffers at the root of
whichever side is early. ``ring_clk`` has its own tree.

First attempt, with the views of the placed lane::

    cts: the SS lane view spreads from 139.15359 to 2846.58838 ps and has no tree, so 139.15359 ps is taken
    cts: lane pins 807.4 ps, lane insertion 139.2 ps, top registers 429.7 ps at SS
    worst slack max -743.65
    worst slack min -1163.00
    Error: cts.tcl, 225 RSZ-0060

A view of the placed lane has no clock tree. Its clock pin is the whole
unbuffered clock net (557 fF), its clock-to-output arcs run to 930 ps, and its
hold arcs ask for up to 729 ps (``fc_zero``). No tree at the top can balance
that, and hold repair gave up after 1,853 endpoints. We therefore wrote
interim views from the lane's clock-tree database
(``make fft_top.lane_cts_views``), whose insertion is 217 to 328 ps at SS and
whose clock pin is 9.6 fF, and built the top against them with
``LANE_VIEWS=build/fft_top/lane_cts_views``. These figures rest on those
views and on placement-estimated lane parasitics, so they are estimates. A
rerun picks up the routed lane's views by itself.

.. list-table::
   :header-rows: 1

   * - corner
     - lane pins (ps)
     - lane insertion (ps)
     - lane flops (ps)
     - top registers, mean (ps)
   * - SS
     - 191.8
     - 272.3
     - 464.0
     - 455.4
   * - FF
     - 136.2
     - 178.9
     - 315.1
     - 285.1

One delay buffer at the root of the register tree brought the two sides
within 9 ps at SS (30 ps at FF).

Before repair the tree read WNS -369.5 ps, TNS -1,123 ps and hold -178.0 ps
over 1,677 endpoints. Repair at SS and FF resized 423 cells and added 4,335
hold buffers, which left WNS -21.9 ps, TNS -74.7 ps and hold +9.2 ps. The
worst hold paths ran from the cube port registers of lanes 2 and 3 into the
lane input registers in channel 0-1::

    in_i[53]$_DFF_P_/D  -178.036

The cube port registers of lanes 2 and 3 stand at the west end of channel
2-3, 300 um from the clock pin, and the tree clocked all 76 registers there
at 586 ps against a mean of 455 ps. That is over the 30 ps that the port
registers may differ from the mean, and it also costs the hold buffers above.
The tree step now gives each leaf's port registers that are off the mean a
buffer of their own, fed from the latest ungated clock net within 120 um that
leaves them early, with delay buffers to make up the rest. Tried on this
tree, it brought the checked port registers within 25 ps at both corners.
It was added after this run's routing had started, so the routed database
below still has the late registers.

Routing
-------

Global routing on M2 to M7 (0.25 adjustment) had no overflow::

    Total          8761492        328333            3.75%             0 /  0 /  0

With global-route parasitics it read WNS -75.0 ps, TNS -7,101 ps and hold
-10.1 ps, mostly on the detection FIFO's queue. Repair there and the
incremental reroute left WNS -23.5 ps, TNS -123.9 ps and hold +10.0 ps.

Detailed routing ran on 6 pinned cores. The first iteration took 34
minutes::

    [INFO DRT-0199]   Number of violations = 8461.
    Short                0    765     20    136      3     35      6      7      2     20      1      0
    eolKeepOut           0   2820      0    234      0     89      0      0      0      0      0      0
    [INFO DRT-0199]   Number of violations = 1031.

Three more iterations brought it to none, and fill followed. Detailed routing
took 88 minutes in all, for 190,240 um of wire (M3 40%, M2 27%, M4 19%).

Extracted timing
----------------

``final.tcl`` writes the database, DEF and netlist before extraction, then
reads the one SPEF of the kit's rules for each corner with
``read_spef -corner``::

    in_q[57]$_DFF_P_/D                                  -39.07 (VIOLATED)
    u_detection_fifo.queue[115]$_DFFE_PP_/D             -41.71 (VIOLATED)
    u_cfar_window.back_guard[54]$_DFF_P_/SI             -27.24 (VIOLATED)
    in_i[47]$_DFF_P_/D                                  -17.72 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - area (um2)
   * - placement, ideal clocks
     - +87.9
     - 0
     - +16.5 (SS)
     - 0
     -
     - 72,186 (59%)
   * - clock tree, repaired
     - -21.9
     - -74.7
     - +9.2
     -
     -
     - 72,737 (59%)
   * - global route, repaired
     - -23.5
     - -123.9
     - +10.0
     - 0
     -
     - 72,755 (59%)
   * - routed and extracted
     - -41.7
     - -1,540
     - -27.2 / -17.7
     - 0
     - 0 router markers
     - 72,755 (59%)

Setup at FF has +114.2 ps. The setup misses are the detection FIFO's queue
and the capture of the cube streams of lanes 2 and 3 (``in_q[57]``), whose
port registers are clocked 130 ps late. The hold misses are shift paths
between leaves of the gated CFAR line tree (``SI`` pins) and the same cube
capture at FF. Six pins exceed the 320 ps slew limit by up to 16 ps
(``final_electrical.txt``). There is no timing repair after detailed
routing yet, so the 20 ps that extraction moved against global routing is not
recovered.

The GDS holds the routed lane's own GDS in each lane cell. The register
files' cells are empty, since the kit has no layout for them.

The first partial sign-off run (timing and layout) stopped on the netlist::

    ERROR: Cannot add cell `\lane_clock_u_lane0' because a signal with the same name was already created

The lane clock buffers had the names of the nets that they drive, which
Verilog does not allow. The scripts now give every buffer they add a name of
its own (``lane_clock_buffer_u_lane0``, ``scan_input_buffer_16``), so the next
run's netlist is clean, but this run's ``final.v`` still has the clash and its
power and drop checks did not run.

The rest of that run (timing and layout, ``build/top_signoff_partial``)
found the following, each now a row in the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, routing, macros, corners, sdc, constrained, exceptions
     - pass (routing: no router marker, open or short)
   * - slack
     - setup -18.9 ps at SS, hold -27.2 ps (SS), -39.1 ps (FF), -43.1 ps in shift
   * - clocks
     - port registers up to 83.6 ps off the mean (47.2 ps allowed), clock-pin
       slew 144.9 ps at TT on 52 pins (60 ps allowed)
   * - electrical
     - slew up to 16 ps over 320 ps on 4 pins at SS and 11 at FF
   * - parasitics, power, ir
     - the name clash above

A clock-tree run on the same netlist with the routed lane's views (insertion
248.8 ps at SS) was stopped in hold repair, to leave the stage free for the
next full run. The port register step placed 11 groups. Five landed within
15 ps of the mean, five stayed 32 to 47 ps late and one went 63 ps late, so
the step still needs work. Hold repair again faced 1,751 endpoints.

Rerun on the frozen RTL
-----------------------

The rerun took the frozen RTL (``0a2192c``) with the routed lane's views,
copied to ``build/fft_top/lane_views_pre_eco`` before the lane's timing ECO,
so that the lane's later views would not restart the top. Synthesis gave
22,487 cells (4,579 flops). The clock tree now gives each register file's
two clock pins a buffer of their own, which is the cause of the 144.9 ps
clock-pin slew found above: the pins load a leaf with about 50 fF. The port
register step ran in full::

    cts: 5 leaves with port registers off the mean of 450.7 ps
    cts: 16 port registers on port_clock_0 behind 7 delay buffers, 451.7 ps against a mean of 450.0 ps
    cts: 20 port registers on port_clock_1 behind 6 delay buffers, 435.5 ps against a mean of 449.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first routing, clock tree
     - rerun, clock tree
   * - SS setup WNS / TNS (ps)
     - -21.9 / -74.7
     - +2.7 / 0
   * - hold WNS over SS and FF (ps)
     - +9.2
     - +7.9
   * - port registers, largest offset from the mean (ps)
     - 83.6 at sign-off
     - 24.1 at SS, 40.2 at FF (flow estimate)
   * - lane flops against top registers, SS / FF (ps)
     -
     - 459.1 against 447.3 / 309.7 against 278.9

Global routing did not settle. With the lane's per-layer adjustments it was
still in overflow after 48 extra iterations and was stopped. With the flat
0.25 adjustment it ran 100 extra iterations, dropped the non-default rule of
two clock nets and ended with overflow after 19 minutes::

    M4              620741         59610            9.60%             2 /  0 / 19
    M5              854099         30013            3.51%             0 /  2 / 56
    M7              906665          7699            0.85%             0 /  2 / 60
    Total          4511010        330936            7.43%             2 /  5 / 136

A short probe on the same database put 710 of 717 congested cells in the
vertical direction over the lanes (x 70 to 180 um, y 100 to 270 um), where
only M7 crosses a lane, on the lane reset net of channel 0-1 and on repair
nets. The first routing crossed the same lanes with no overflow, so the new
clock branches and the new placement are the suspects, and the cause is not
found. The repair at global route had not finished its first iteration
after 20 minutes, at low priority beside the lane's runs, and the run was
stopped to land. The top on the frozen RTL therefore has no routed
database yet.

Open
----

- Global-route overflow over the lanes on the frozen RTL, and everything
  after it: detailed route, the timing ECO stage, final database, GDS and
  the whole sign-off run.
- Timing repair after detailed routing, and the slew misses.
- The clock-pin slew at TT, fixed in the clock-tree step of the rerun but
  not yet seen at sign-off.
- The whole sign-off run, which needs the lane's own run for its levels
  check.
- The register files' clock pins and the lanes are timed by views with a
  typical or an interim corner model, so every figure here is an estimate.
- The picture ``fft_top_final.png`` is drawn from the final database, whose
  fill makes every row look full.
