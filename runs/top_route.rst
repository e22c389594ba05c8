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

Third run: the routed lane's views and a new power grid
-------------------------------------------------------

The sections above record the runs before this one. This run takes the
frozen RTL (``0a2192c``, with the assertion change of
``f407c71``) from synthesis to GDS against the routed lane of
``a563591`` (its final views, written one corner a session), on the power
grid of ``6cced7b`` and ``50e5cf8``. Every stage ran from a clean build
folder, as ``make fft_top.final`` runs it.

Power grid
~~~~~~~~~~

The top had no ir figure yet. A drop probe (``flow/scripts/drop_probe.tcl``)
on the placed top, with each lane at its sign-off power of 50.8 mW and the
register files at their specification power on top of their Liberty power,
found two faults:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst point
   * - M7 straps every 10.8 um, the first grid
     - 6.28%
     - 6.86%
     - 44 mV in the one row between the stacked bank halves, whose rails
       reach no M5 strap inside the register files' grid; 13.4 mV at each lane
   * - M7 straps every 5.4 um
     - 6.07%
     - 6.66%
     - the same row; 9.9 mV at each lane
   * - M7 straps every 2.7 um
     - 6.13%
     - 6.71%
     - the same row; 5.1 mV at each lane
   * - M7 every 2.7 um, no cells or rows within 2.16 um of a register file
       (``50e5cf8``, placed again)
     - 0.73%
     - 0.52%
     - the lanes

The top's share of the drop is 1.2%. The probe draws each lane's current
at one point, so the M7 pitch over the lanes
decides their figure.

Synthesis to the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 22,189 cells, 4,579 flops (22,487 against the lane's earlier views)
   * - placement
     - WNS +49.6 ps, TNS 0, hold +14.7 ps (ideal clocks)
   * - clock tree, before repair
     - WNS -294.5 ps, hold -120.0 ps
   * - clock tree, after repair
     - WNS -0.04 ps, hold +9.2 ps over SS and FF
   * - lane flops against top registers
     - 474.4 against 461.4 ps at SS, 311.3 against 290.4 ps at FF (lane pins
       210.4 ps, lane insertion 264.0 ps at SS)

Global routing
~~~~~~~~~~~~~~

The routed lane's abstract keeps its real wires as obstructions on M2 to M6,
with gaps between them, where the placed lane's abstract had few shapes.
Global routing used those gaps and ended with 291 overflows (M5 157, M7 115,
M3 6, M4 8), nearly all inside lanes 1 and 2 near their east edges, on about
100 nets between the foot and channel 2-3 and on the clock trunk
``clknet_0_clk_regs``. ``repair_design`` on the global-route parasitics then
made no progress on its first iteration, as in the previous run, so the stage
now routes without repair (``flow/fft_top/global_route.tcl``) and the timing
ECO repairs instead.

Taking M2 to M6 (or M2 to M5) away from the global router over each lane,
but for a 2 um strip at its pin edge, was tried in probes of global routing
alone. It made things worse, and not through the M7 straps:

.. list-table::
   :header-rows: 1

   * - global routing over the lanes
     - overflow (M7)
   * - the lanes' real wires as obstructions (the run below)
     - 291 (115)
   * - M2 to M6 removed, M7 straps every 2.7 um
     - 4,762 (4,129)
   * - M2 to M6 removed, M7 straps every 5.4 um
     - 3,645 (3,340)
   * - M2 to M6 removed, M7 straps every 10.8 um
     - 3,448 (3,178)
   * - M2 to M6 removed, no M7 adjustment
     - 3,831 (3,154)
   * - M2 to M5 removed
     - 3,599 (3,102)
   * - M2 to M6 removed, regions 1.5 um inside the lanes' other edges
     - 1,153 (1,105)
   * - M2 to M6 removed, regions 5 um inside
     - 604 (337)
   * - M2 to M4 removed, regions 1.5 um inside
     - 487 (236)

Only 91 nets cross a whole lane, against about 1,200 free M7 tracks over a
lane's width, so the overflow does not come from M7's capacity. It falls as
the regions pull back from the lanes' edges, so it sits where nets leave M7
for the 2.16 um gap between lanes 1 and 2, where the crossing nets'
repeaters stand, and for the channels. Its cause there is not found.

Detailed routing and extracted timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing on 10 pinned cores took 32 minutes (8,410, 940 and then
2 markers, ending at 0), for 197,188 um of signal wire (M3 36%, M2 26%, M4
20%, M5 9%, M6 5%, M7 1%). Of that wire, the top put this much inside the
lanes' outlines (``final.def``, parsed by layer):

.. list-table::
   :header-rows: 1

   * - layer
     - wire over the lanes (um)
     - nets
   * - M2
     - 1,096
     - 204
   * - M3
     - 6,446
     - 310
   * - M4
     - 1,410
     - 294
   * - M5
     - 7,586
     - 499
   * - M6
     - 1,352
     - 161
   * - M7
     - 2,439
     - 109

The plan crosses a lane on M7 only. Instead the crossing nets, the clock
trunk among them, run for millimetres on M3 and M5 through the gaps of the
lanes' own wiring. That is legal against the abstract, but slow, and it is
what the extracted timing shows (``final.tcl``, SPEF of the kit's rules
read for each corner):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SS setup WNS / TNS
     - -435.3 ps / -19,621 ps, at ``u_cube_port3.in_valid`` (from
       ``cube3_ready``: 392 ps in one NOR2 behind 55 fF, and 316 ps on one
       buffered wire)
   * - hold WNS / TNS over SS and FF
     - -207.7 ps / -122,371 ps, worst at ``scan_out[17]`` and
       ``u_cfar_window.lead_add[38]``
   * - slew
     - 16 pins over 320 ps, worst 897 ps at ``wire3763/A``;
       ``clkbuf_regs_0_clk/A`` at 587 ps
   * - cells
     - 30,445 (9,223 buffers; SLVT 38, 0.1%)
   * - area
     - 72,763 um2 (59% of the whole core, lanes and macros counted)

Timing ECO
~~~~~~~~~~

The ECO stage ran on this database. Its hold repair spent its whole budget
of 10% (3,266 buffers) against 898 endpoints and stopped at -184 ps with
RSZ-0060; the stage now carries on past such a stop and logs it. Its setup
repair stopped with GRT-0703, and the incremental global route of the 9,593
touched nets then stopped with GRT-0232 (congestion too high). The final
database is therefore taken from the detailed route (``TOP_FINAL_SOURCE``
in ``flow/fft_top/top.mk``), with no repair after routing.

Sign-off and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~

The whole run on this database (``signoff run signoff/fft_top.toml
--record`` at ``5fbd8af``, with no ``fft_top`` row on the pending list)::

    PASS  ir           2 of 2 items passed, 510 s
    PASS  routing      6 of 6 items passed, 697 s
    PASS  lvs          7 of 7 items passed, 781 s
    FAIL  drc          3 of 4 items passed, 1524 s
    FAIL  electrical   7 of 13 items passed, 88 s
    FAIL  slack        25 of 36 items passed, 90 s
    FAIL  clocks       13 of 16 items passed, 262 s
    SIGNOFF FAIL fft_top (not signed off): 25 passed; failed: drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - ir
     - 0.80% on VDD (5.59 mV at ``wire3686``) and 0.88% on VSS (6.17 mV at
       ``hold5938``) against 1.2%
   * - power
     - 262 mW at TT on the workload, each lane counted at its own 50.83 mW
   * - levels
     - passes on the lane's own run (SIGNOFF PASS)
   * - mutants, coverage, gatesim, bench
     - pass: 29 of 30 mutants caught (2 more proved equivalent), 20 of 20 in
       control; 100% of lines and branches
   * - slack
     - setup -435.3 ps at SS (22 endpoints), -184.7 ps at TT, -36.6 ps at FF;
       hold -158.7 ps at SS and -207.7 ps at FF over about 1,000 endpoints
   * - electrical
     - 21 pins over the 320 ps slew limit at SS, worst 897 ps
   * - clocks
     - port registers up to 116.5 ps from their mean at SS against 47.2 ps,
       all 423 over
   * - drc
     - 1,478 ``M4.W.3`` markers, 1,326 of them over lane 3's 128x64 register
       file and the rest over the register files of lanes 1 and 2; the lane's
       own run on the same GDS has none. Each marker pair stands 0.216 um
       apart over 0.096 um, the size of the M4 pad of the register-file
       grid's M4-M5 bar vias, and 0.096 um is four times M4's width

Flat timing (``make check-flat-timing``: each level's final netlist and
SPEF in one sta session a corner and mode) fails the same way::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS lane setup  lane hold  verdict
    func   SS         -435.2      -1223.6     -175.4     -85534.3      -47.4     -175.4  FAIL setup, hold
    shift  SS          554.8          0.0     -154.2      -2272.0     5477.2     -154.2  FAIL hold
    func   TT         -184.7       -205.1     -192.3    -120340.6      137.1     -192.3  record
    shift  TT          682.7          0.0     -179.5      -2886.5     5598.8     -179.5  record
    func   FF          -36.6        -36.6     -207.7    -140671.0      256.1     -200.6  FAIL hold
    shift  FF          752.9          0.0     -191.4      -3539.1     5667.9     -191.4  FAIL hold

Every miss is a row of ``signoff/pending`` with its figure.

What this run leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~

- Crossing the lanes on M7. The global router must not use the gaps of the
  lanes' wiring, and removing M2 to M6 over the lanes must not leave it in
  overflow on M7. The next step is to find why that overflow appears with
  91 crossing nets, starting with the regions' edges at the gap between
  lanes 1 and 2 and at the channels, and to give the lane an abstract whose
  obstructions cover M2 to M5 in full.
- The timing ECO, which stops in its incremental global route on the same
  congestion.
- The ``M4.W.3`` markers over the lanes' register files, whose size is that
  of the M4 pads of the register-file grid's bar vias: the grid needs vias
  with legal pads.
