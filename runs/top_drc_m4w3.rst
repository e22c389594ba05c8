Top sign-off DRC: M4.W.3 on the lanes' register-file pads
==========================================================

The top of ``5fbd8af`` has its four lanes stacked up the west edge, and the
top routed signals through the lanes wherever their abstract left room. Its
sign-off drc failed on one rule that stock blocks do not break, while the
lane's own run on the same lane GDS passed::

    rule/M4.W.3: 1478 of 'M4 vertical width may not be an even integer multiple
      of its minimum width' at (10.10, 194.98) in fft_top, (10.32, 194.98) in fft_top, ...
    note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64, fakeregfile_64x64
    note: the deck ran on 256 of the die's 1280 windows; --seed draws others

The lane's run notes all three register-file masters as taken by their LEF
pins, and ran on 38 of its 190 windows.

Cause
-----

Each register file takes its supply on M4 rails 0.096 um tall. The lane's
register-file grid drops its 0.216 um M5 straps onto them, and pdngen makes
every M4-M5 via from the kit's rule ``M5_M4widePWR0p864`` as
``via4_5_216_96_2_1_250_58``, two 216 x 24 nm cuts with 7 nm of enclosure.
Its M4 pad is 0.216 x 0.096 um and fills the height of the rail exactly.
Every lane has 1,349 of these pads (924 on the 128x64, 326 on the 64x64 and
99 on the 32x46), and every one of them lies wholly on a supply pin of its
register file.

The register files have no GDS, so sign-off draws a black box's LEF pins
into the layout that it checks. It does that only for the design's own
instances. In the lane's run the pads merge with the drawn rails and leave
no edge of their own. In the top's run only the banks and the detection FIFO
get their pins, and the register files inside the lanes, one level down in
the lane's GDS, get none. Each pad then stands alone, and both of its 96 nm
vertical edges (four times the 24 nm minimum width, an even multiple) are
M4.W.3 markers. The pad is legal where it sits on its rail. It breaks
M4.W.3 only as a lone shape.

The top's M4 plays no part. We loaded the top GDS, took the M4 of the top
cell and its own vias apart from the lane cells, and placed the lane's pads
in each lane instance. Every one of the 1,478 markers is a vertical edge of
a pad. Lane 3, which holds most of them, has no top routing inside its
outline at all (see the next section).

.. list-table::
   :header-rows: 1

   * - lane
     - markers
     - pads marked
     - pads touched by top M4
     - pads within 50 nm of top M4
     - top M4 over a register file
   * - ``u_lane0``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_lane1``
     - 92 (32 on the 128x64, 60 on the 32x46)
     - 51
     - 0
     - 0
     - 0
   * - ``u_lane2``
     - 60 (32x46)
     - 30
     - 0
     - 0
     - 0
   * - ``u_lane3``
     - 1,326 (128x64)
     - 680
     - 0
     - 0
     - 0

Lane 0 has no marker only because none of the 256 sampled windows fell on
its register files. In the top's GDS all 5,396 pads of the four lanes stand
alone in the merged M4. Three pads with their markers from
``drc/violations.txt``, one pad to each line pair:

::

    M4.W.3 2.712 361.776 2.712 361.872     u_lane3, 128x64, pad (2.712, 361.776) to (2.928, 361.872)
    M4.W.3 2.928 361.776 2.928 361.872
    M4.W.3 39.472 180.288 39.472 180.384   u_lane1, 32x46, pad (39.472, 180.288) to (39.688, 180.384)
    M4.W.3 39.688 180.288 39.688 180.384
    M4.W.3 39.184 208.608 39.184 208.704   u_lane2, 32x46, pad (39.184, 208.608) to (39.400, 208.704)
    M4.W.3 39.4 208.608 39.4 208.704

The windows that sign-off checked show the difference directly. The lane's
window 34 has 30 pads of the 32x46, and each lies on the rail drawn from
the LEF, (34.096, 11.880) to (39.984, 11.976) for example. The top's 16
windows over its own banks and detection FIFO hold 1,239 pads, and each of
them lies on a drawn rail as well. The six top windows over the lanes show
no rail under any pad:

.. list-table::
   :header-rows: 1

   * - top window
     - over
     - pads
     - alone
     - M4.W.3 markers in the window
   * - 120
     - ``u_lane1`` 128x64
     - 33
     - 33
     - 66
   * - 138
     - ``u_lane1`` 32x46
     - 42
     - 42
     - 84
   * - 148, 164, 199
     - ``u_lane3`` 128x64
     - 304, 304, 178
     - all
     - 608, 608, 356
   * - 244
     - ``u_lane2`` 32x46
     - 42
     - 42
     - 84

The windows overlap, so the markers that they list add up to more than the
1,478 of the report.

Fix
---

The new top floorplan, with no top signal inside a lane below M7, does not
remove these markers, because the lanes keep the same pads. We made the
pads legal on their own. A pad whose M4 height is an odd multiple of 24 nm
has no M4.W.3 edge even where no rail is drawn under it, and pdngen already
made such a via, ``via4_5_216_72_1_1_250_58`` (one 216 x 24 nm cut, a
0.216 x 0.072 um pad), at 22 short crossings of the top's lower banks.
pdngen sizes each pad to its crossing, so ``-max_rows 1`` alone still gave a
96 nm pad with 36 nm of enclosure. ``flow/common/regfile_vias.tcl`` runs
after pdngen at both levels and swaps every two-row ``via4_5_*_96_2_1_*``
for the one-row via of the same cut. Its 72 nm pad lies inside the 96 nm
rail, so the merged shape on the lane's own run is unchanged, and a lone pad
at the top has 72 nm edges. The lane's floorplan swapped 1,349 vias, all of
them.

One cut instead of two halves the V4 area at each rail crossing. The drop
probe on the rebuilt, placed lane read 1.55% on VDD and 1.75% on VSS, with
the worst instance far from any register file; the same probe on the
previous routed lane, with two-row vias, read 2.42% and 2.53%. The probe
counts default activity and overstates the drop, so the lane's sign-off ir
run judges it.

The other way out, a ``tool:`` row for the top's drc with an own check that
every marker is a pad on a register-file pin, was not taken.

Top routing inside the lanes
----------------------------

``make check-lane-crossing`` runs ``flow/scripts/top_wire_over_lanes.py`` on
``TOP_DEF`` (``build/fft_top/final.def`` by default). It finds every
``fft_lane`` instance, takes its outline from the lane LEF's ``SIZE``
(182.358 x 92.34 um) and its placement and orientation, and adds up the
top's routing from the ``NETS`` section strictly inside each outline by
layer. It fails on any wire, via or patch on M1 to M6 and prints M7. A top
wire that ends on a lane pin reaches into the outline (the pins are 0.384 um
deep), so only routing more than ``--edge-tolerance`` (0.5 um) inside the
outline counts. A statement that it does not know, a via with no definition,
a lane master with no size or a DEF without lanes or nets stops the check
with exit code 2.

On the ``5fbd8af`` DEF it fails. A via counts on both of its layers, and
nets are those with routing on that layer inside the lane. An ODB wire
decode of the same database gave the same lengths and via counts.

.. list-table::
   :header-rows: 1

   * - lane
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M1 to M6 (um)
     - M7 (um)
     - via landings on M1 to M6
   * - ``u_lane0``
     - 88.87
     - 145.21
     - 51.35
     - 109.43
     - 70.45
     - 465.30
     - 17.14
     - 288
   * - ``u_lane1``
     - 147.37
     - 2,257.81
     - 416.55
     - 2,977.90
     - 642.01
     - 6,441.64
     - 845.39
     - 3,438
   * - ``u_lane2``
     - 153.29
     - 1,999.67
     - 355.74
     - 2,878.89
     - 496.96
     - 5,884.56
     - 724.74
     - 2,966
   * - ``u_lane3``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - total
     - 389.53
     - 4,402.69
     - 823.64
     - 5,966.22
     - 1,209.42
     - 12,791.50
     - 1,587.27
     - 6,692

No top wire is on M1. The top's own logic sits south-east of the stack, so
the nets of the upper lanes cross the lower ones, and lanes 1 and 2 carry
most of them. Lane 3, at the north end, is crossed by nothing. The 0.5 um
band along the outlines holds another 4,960.88 um on M1 to M6
(17,752.38 um with no tolerance), which the check lets pass. Most of it is
M3 and M5 running along the lanes' east edges, in the 1.1 um between a lane
and the die's edge, and the rest is jogs into the pin rows.

To see it pass, we removed from a copy of the same DEF every route path
that put metal or a via on M1 to M6 inside a lane (7,417 paths). The M7
wires over the lanes stay, and the vias that joined them to M6 go.

.. list-table::
   :header-rows: 1

   * - DEF
     - M1 to M6 inside lanes (um)
     - M7 over lanes (um)
     - exit code
     - result
   * - ``5fbd8af``
     - 12,791.50
     - 1,587.27
     - 1
     - FAIL on lanes 0 to 2, M2 to M6
   * - ``5fbd8af`` without those paths
     - 0
     - 1,587.27
     - 0
     - PASS

Small DEFs made by hand gave the expected
results: a wire ending on a pin 0.19 um inside passes, an M4 wire across a
lane fails, and an unknown route statement, an undefined via, a
``+ PROPERTY``, a diagonal segment, a LEF without ``fft_lane``, a DEF
without lanes and a DEF without ``NETS`` each stop with exit code 2. These
inputs are not kept in the repository.

Not done
--------

The figures of the first two sections come from copies of the ``5fbd8af``
top and lane views and from the reports of the top's sign-off run on them.
Sign-off drc on the rebuilt lane and top is recorded with their sign-off
runs.
