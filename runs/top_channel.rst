Top on one lane channel
=======================

The first routed top (``5fbd8af``, ``top_route.rst``) stacked the four lanes
up the west edge. Lanes 2 and 3 then reached the top's logic only through
the wiring of the lanes in front of them, and the run missed setup by
435 ps. This run rebuilds the top on the floorplan of the specification's
Floorplan section: the lanes two by two in the long leg around one channel,
and the top's logic, banks, FIFO and ports in a 45.5 um short leg. The lane
was rebuilt from its floorplan at the same time, with one-row register-file
vias (``top_drc_m4w3.rst``), and the top's stages up to detailed routing take
the views of that lane's clock tree.

Floorplan
---------

::

    floorplan: die 413.424 x 299.970 um (124015 um2), short leg 45.504 um wide, channel 11.880 um, notch 30.0% of the box
    floorplan: 2674 cells and lanes stand in the channel
    floorplan: 328 nets cross the mouth against 529 free tracks, 226 long ones against 310 on M4 M6
    PASS mouth: 328 nets on 529 free tracks (62%), 226 long ones on 310 free M4 and M6 tracks (73%), limit 80%

The mouth's tracks are read from the global router's own grid once the power
grid is built: M2 219 free of 293, M4 177 of 237 and M6 133 of 178, after the
25% adjustment. The nets come from the netlist. The channel's cells are the
lanes, the lane, capture and power-sum registers (found by name), and the
logic between those registers (found by connection). A first count that
took only the named registers counted 964 nets, because synthesis keeps
module names on registers alone.

Every floorplan target passes on the floorplan (``top_check_floorplan.py``).
On the floorplan of ``5fbd8af`` it fails, and on this floorplan with 450
nets written into its mouth report it fails on the mouth alone::

    FAIL lane orientation: R0 MX R0 MX
    FAIL mouth: /var/cache/.../reports/floorplan_mouth.txt is missing
    FAIL mouth: 450 nets on 529 free tracks (85%), 226 long ones on 310 free M4 and M6 tracks (73%), limit 80%

The first floorplan put the banks just below the mouth, clear of the
channel. pdngen then stopped with PDN-0179: the rows between the lower
bank's halo and the south edge were too narrow for a pair of M5 straps. The
banks now stand on the south edge, as before, and the detection FIFO's halo
overlaps the west bank column's, so that no such rows remain.

Placement
---------

The lane registers of all four lanes are packed at the column gap, lanes 0
and 2 west of it and lanes 1 and 3 east of it, before global placement.
Soft blockages keep other logic out of the rest of the channel.

::

    place: 52 registers of lane 0 at the gap between the lane columns
    place: 46 registers of lane 1 at the gap between the lane columns
    place: 65 port registers of det_* beside their pins
    INFO utilization short leg: 3063 of 10887 um2 of rows, 28.1%
    INFO utilization channel: 423 of 4160 um2 of rows, 10.2%
    channel mouth: all: 318 nets on 743 tracks, 43%   (place.guide)

Placement with ideal clocks read WNS -58.9 ps, on the power sum's residue
checks, whose logic runs from the capture registers at the gap to the
mismatch registers. Global routing of the placed top had no overflow.

Clock tree
----------

The lanes' insertion is read from the clock-tree views (216.6 to 327.9 ps at
SS, so the mean, 272.3 ps, is taken). The first tree drove the four lane
clock pins from one trunk from the clock pin. It balanced on placement
estimates, but on global-route parasitics lanes 1 and 3, 185 um further
east, were clocked 78 ps after lanes 0 and 2::

    lane0 clk arrival 207.2
    lane1 clk arrival 285.6
    lane2 clk arrival 212.1
    lane3 clk arrival 285.7

The lanes' registers dominate the mean arrival, so the mean moved 85 ps past
the detection port registers, and every ``det_ready`` path missed by up to
56.7 ps (TNS -5,920 ps). The trunk now ends in one buffer in the channel at
the column gap, whose four branches to the lane pins are 91 um each.

.. list-table::
   :header-rows: 1

   * - SS, after the tree
     - lane pins (ps)
     - lane flops (ps)
     - top registers (ps)
     - port registers from the mean (ps)
     - setup (ps)
     - hold (ps)
   * - one trunk
     - 199.9
     - 472.2
     - 467.7
     - -14.5 to +24.8
     - +1.0
     - +8.5
   * - trunk to the column gap
     - 253.8
     - 526.1
     - 516.5
     - -14.5 to +24.8
     - +1.3
     - +8.5

Global route
------------

With no overflow around one channel, the top repairs on its global-route
parasitics again (it had stopped doing so when the stacked lanes left
overflow over them).

.. list-table::
   :header-rows: 1

   * - global route
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - one trunk, no repair
     - -56.7
     - -5,920
     - -5.4
     - 0
   * - trunk to the column gap, repair
     - -0.5
     - -0.5
     - +9.4
     - 0

Pin access
----------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_lane1/cfg_inject (fft_lane).

``cfg_inject`` is the first signal pin of each lane in name order. The
abstract opened a slot of one spacing (0.024 um) beside each pin on M5 and
blocked M4 and M6 over the whole lane, so only planar access on M5 from the
channel was left. A small test of one lane against three ports gave the same
error with 0.024 and 0.048 um, and found access with 0.072 um in every
orientation, with the open strip as deep as the pins (0.384 um) or less. The
abstract now opens 0.072 um either side of each pin, as deep as the pins.
