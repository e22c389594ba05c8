Revision C0: floorplans, placement and global route
===================================================

C0's lane and top were taken through synthesis, floorplan, placement, scan
stitching, the clock tree and global route with A0's scripts, settings and
repair steps, on outlines derived from C0's own synthesized count. The
rebuilt units were landing while the flow was first tried, so each level ran
several times. The rows below name the lane's synthesized count of each
run. The last run of each level is on the RTL frozen at ``62bb8f8``, with
the flow of ``ad42deb``. Timing is at SS unless FF is named, with ideal
clocks before the tree.

Lane
----

The lane's outline follows from its count exactly as A0's does (the
specification's Revision C0 section): 5,229 um2 of logic gives a core of
169.51 x 85.05 um and a lane of 171.67 x 87.21 um. Nothing in A0's lane
scripts was tied to A0's outline. The 16.2 um channel between the BF1 and BF2
register files is three strap pitches, so that both facing pin edges stand
alike against the M5 straps, and the pins are placed from the core's ends.
The C0 lane therefore takes A0's settings unchanged.

.. list-table::
   :header-rows: 1

   * - lane cells at synthesis
     - lane (um)
     - placed WNS / TNS / hold (ps)
     - tree WNS / hold FF (ps)
     - global route WNS / hold SS / hold FF (ps)
     - overflow
   * - 48,897 (B0's units)
     - 182.74 x 92.88
     - +7.9 / 0 / +10.8
     - +0.6 / +8.7
     - -3.5 / +17.6 / +5.4
     - 0
   * - 42,451
     - 173.02 x 87.75
     - -4.5 / -37.0 / +11.7
     - -1.6 / +9.5
     - -1.4 / +17.2 / +10.0
     - 0
   * - 42,920
     - 173.50 x 88.29
     - -1.2 / -4.3 / +9.4
     - +0.7 / +9.9
     - -0.6 / +17.2 / +10.0
     - 0
   * - 41,220, frozen RTL
     - 171.67 x 87.21
     - +0.6 / 0 / +10.6
     - +0.04 / +10.0
     - +0.04 / +19.9 / +6.2
     - 0

In the frozen run the placed lane fills 43.1% of its core (46.0% projected
at the floorplan with the 15% allowance), and 45% after the clock tree and
1,490 hold buffers. Global routing uses 56% of M2, 40% of M4, and under 7% of
M5 and M6. The worst placed path runs from the W16 unit's operand register
through the constant product's tree and final adder into the product check:
24 cells, repaired to +0.6 ps::

    Startpoint: u_w16_6.g_operand[1].u_cosine.first_rows[53]$_DFF_P_
    Endpoint: u_w16_6.g_product_check[1].u_check.g_signed.u_residue.u_unsigned.g_level[0].g_pair.g_node[15].low$_DFF_P_

``make fft_lane_c0.check`` passes its ten targets (utilization, aspect and
margin, the register files' order, orientation and keep-outs, pin sides,
routing layers, scan flops and the four chains of 1,113 and 1,114 flops).
``signoff run signoff/fft_lane_c0.toml --early build/fft_lane_c0/scan.odb``
reads SIGNOFF PARTIAL with nothing failed. Stage times at four threads:
synthesis 3 minutes, floorplan 1, placement 6 to 7, scan 0.2, clock tree 3
to 4, global route 3 to 4.

The abstract written from the clock tree blocks M1 to M6 over the whole lane
and has 101 pin slots on M5, as A0's does.

.. image:: fft_lane_c0_place.png
   :alt: placed C0 lane, register files on the south edge

Top
---

The top's floorplan is A0's derivation on the smaller lane: the short leg
45.504 um wide, the channel 11.88 um, the columns about 2.1 um apart, the
lanes at R0, MY, MX and R180, and the short leg's height set so that the
notch is 30% of the box. Before anything is placed, the floorplan checks
that the four bank macros in two columns, their halos and the detection
FIFO fit under the channel's mouth, and that the top's cells with their 15%
allowance fit the short leg's rows at 46%. The short leg widens in steps of
0.576 um if they do not. It did not widen in any run::

    floorplan: short leg 45.504 um wide, bank columns up to 72.480 um under the mouth at 88.290 um (fit), FIFO 2.224 um from the banks (fit), cells at 33.1% of 10428 um2 of rows (fit)
    floorplan: die 392.040 x 285.390 um (111884 um2), short leg 45.504 um wide, channel 11.880 um, notch 30.0% of the box
    floorplan: notch x 45.504 to 392.040 um, y 188.460 to 285.390 um

The bank columns bind before the cells do: with their halo they reach
72.48 um, so a lane shorter than about 71.4 um (roughly 26,500 cells at 2:1)
would leave them no room under the mouth. The mouth carries the same nets as
in A0, 326 against 529 free tracks (62%) and 224 long ones against 310 free
M4 and M6 tracks (72%), under the check's 80%.

The drop over the bank columns is estimated at the floorplan by
``flow/scripts/top_bank_drop.py``: a resistor mesh of the short leg's M6 and
M7 straps for each rail, the banks and the FIFO drawing 4 mW each where the
straps cross them, M7 fed at the chip's M8 straps every 40 um with the first
one within 20 um of the south edge. It leaves out the vias, the register
files' M5 grid and the logic's own current. The check reads 0.93% on VDD and 1.10% on VSS against the top's 1.2%, 1.33%
on the M7 straps alone, and 3.2% and 3.6% if the first M8 strap of a rail
stands 25 to 40 um up, which the integration notes rule out::

    PASS bank drop VDD: 5.88 mV (0.93%) at x 44.22 y 23.58 um with the M6 mesh, 1.33% on the M7 straps alone, 3.21% with the first M8 strap further up, 16 M7 and 53 M6 straps, limit 1.2%
    PASS bank drop VSS: 6.94 mV (1.10%) at x 43.58 y 23.19 um with the M6 mesh, 1.33% on the M7 straps alone, 3.61% with the first M8 strap further up, 16 M7 and 53 M6 straps, limit 1.2%

VSS stands close to the share, and the estimate leaves out the current of
the short leg's own logic, so sign-off's ``ir`` on the routed top decides.

Two changes from A0's top flow came from reading the clock tree. The tree
hung the ``det_*`` port registers from leaf nets whose drivers stood about
115 um away, up to 62 ps after the mean arrival against the 30 ps that
sign-off allows. The C0 tree script (``flow/fft_top_c0/cts.tcl``) takes
port-register sources only within 50 um and moves a group that stays late
to an earlier source, which brought every port register within 25.5 ps of
the mean. A trial that held the power-sum registers at the column gap made
placement worse (-93 ps) and was dropped.

.. list-table::
   :header-rows: 1

   * - lane cells at synthesis
     - box (um)
     - placed WNS / TNS / hold (ps)
     - tree WNS / hold (ps)
     - global route WNS / TNS / hold FF (ps)
     - overflow
   * - 48,897 (B0's units)
     - 414.18 x 301.59
     - +13.2 / 0 / +15.7
     - +0.1 / +8.4
     - +0.9 / 0 / +10.0
     - 0
   * - 42,920
     - 395.71 x 288.63
     - -40.0 / -43.3 / +15.3
     - +0.8 / +8.4 FF
     - -4.1 / -6.8 / +7.9
     - 0
   * - 41,220, frozen RTL, clock on M4 to M7
     - 392.04 x 285.39
     - -16.7 / -17.3 / +17.1
     - +1.6 / +9.3
     - -379.5 / -8,061 / -341.8 before repair, clock on M4 to M7; ended
     - 0
   * - 41,220, frozen RTL, clock on M5 to M7
     - 392.04 x 285.39
     - -16.7 / -17.3 / +17.1
     - +1.6 / +9.3
     - +0.08 / 0 / +9.3 (worse of SS and FF)
     - 0

The first global route on the frozen lane missed setup by 379.5 ps and hold
by 341.8 ps before repair, both at the lane capture registers in the
channel, where the clock tree had met timing::

    g_capture[3].u_capture.mismatch$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1478.08 1857.61 -379.54 (VIOLATED)
    g_capture[3].u_capture.pwr_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1036.08  694.30 -341.79 (VIOLATED)
         6  107.10   37.25   55.69  586.99 ^ wire5171/Y (BUFx16f_ASAP7_75t_SL)
        20   12.86   57.99  428.21 1015.20 ^ clkbuf_leaf_114_clk_regs/Y (BUFx12_ASAP7_75t_L)

The register tree's root stands in the channel, so its branch to the six
leaf buffers at the column gap runs from the channel's middle (x 131 um) to
x 208 to 230 um. The global router took that net 574.6 um on M4, M5 and M6
through the crowded channel for a span of about 100 um (14.7 fF of wire on
the placement estimate, 100.1 fF on the route), which put 428 ps on one leaf
and the capture registers 480 ps after their mean. The same run with the
clock nets kept to M5 to M7 routed the net in 115.1 um. The C0 clock
settings now route clock nets on M5 to M7, and the stage ran again from the
clock tree. Repair had stopped at -214 ps on the first route, and that run
was ended in its hold repair.

The worst placed path of the top is the power sum's residue check, as in
A0: the modulo-3 reduction after the check's first register level spans the
channel, since it takes the synchronized reset and ``pair_valid`` from the
short leg. The clock tree's repair clears it. A register stage inside the
check would cost one of the three spare cycles of the top checkers' fault
path, so it was not taken.

In the last run repair met setup at global route (+0.067 ps), but the
incremental route of the 811 nets it had touched left one net, the
injection enable of lane 3's channel register, 79 ps late. The C0 global
route script now repairs once more on the incremental route and routes the
changed nets again, which gave +0.08 ps with no overflow on any layer and
59% of the top's core in use (65,085 um2 with the lanes and macros).

``make fft_top_c0.check`` passes all 50 of its targets on the placed top
(A0's floorplan targets, the short leg's cells at 38.0% of its rows, the
port-register rows, the bank-column drop). ``make check-lane-crossing-c0``
reads no top route guide on M1 to M6 inside a lane::

    4 lanes, 250951 guides, 0.00 um of top guides on M1 to M6 inside them
    PASS: no top guide inside a lane on M1 to M6

``make check-vt-c0`` reads 0.6% SLVT in the lane (255 of 43,139 cells) and
in the top (162 of 27,168) after global route.
``signoff run signoff/fft_top_c0.toml --early build/fft_top_c0/scan.odb -D
lane_views=build/fft_top_c0/lane_cts_views`` reads SIGNOFF PARTIAL with
nothing failed (lock, placement, sdc, constrained and exceptions). Without
``-D`` the configuration points at the routed lane's views, which C0 does
not have yet. Stage times at four threads: lane views 1 minute, synthesis 1,
floorplan 1, placement 3 to 5, scan 0.2, clock tree 4 to 6, global route 6
to 9.

.. image:: fft_top_c0_place.png
   :alt: placed C0 top, lanes two by two around the channel, short leg on the west

Not run: detailed routing, extraction, the whole sign-off runs, flat timing,
the scan shift check and the drop probe of the placed top.
