Revision D0: floorplans, placement, clock trees and global route
================================================================

D0's netlists are frozen at ``167a48d``: the adder map and the delay target
of ``runs/d0_synthesis.rst`` at both levels, 34,713 cells in the lane and
18,426 in the top. Both levels were then taken through floorplan,
placement, scan stitching, the clock tree and global route with C0's
scripts and settings, on outlines derived from D0's netlist. The top's clock
tree stage is D0's own (``flow/fft_top_d0/cts.tcl``). All figures here are
from the build of ``4b6a3d7``, whose flow differs from the freeze only in
the lane views that the top reads (``make fft_lane_d0.groute fft_top_d0.groute``; the
lane from synthesis to the clock tree came from the lever build of the same
inputs, whose stages the main build took as up to date). The synthesized
netlists of the main build equal those of CI's clean build of ``167a48d``
by hash (lane ``3f12055a269c``, top ``777bb6cf7ecf``). Timing is at SS
unless FF is named, with ideal clocks before the tree.

Netlist freeze
--------------

.. list-table::
   :header-rows: 1

   * - check
     - lane (``fft_lane_d0``)
     - top (``fft_top_d0``)
   * - ``signoff run --only lock,design,bench,rtl``, with ``-D odb=`` the
       floorplan's database (the synthesized netlist with its scan flops)
     - 4 groups pass: lock 3 of 3, design 14 of 14, bench 13 of 13 (range
       bin 1,024 cycles), rtl 6 of 6 in 235 s
     - 4 groups pass: lock 3 of 3, design 14 of 14, bench 15 of 15, rtl 6
       of 6 in 148 s
   * - ``make check-fault-path-d0`` on both synthesized netlists
     - worst 4 register stages to ``fault_code`` (limit 6)
     - worst 3
   * - ``BF_WIDTH``
     - 17
     -

The bench runs C0's RTL, which is D0's, so its results repeat C0's. The
``rtl`` proof is the one that ties each D0 netlist to that RTL. It compares
in the functional mode with ``scan_en`` at 0 and leaves the scan outputs
out, as the configurations' ``[[inserted]]`` entries state.

Lane
----

The outline follows from the netlist's Liberty cell area by C0's
derivation: ``(4,652.9 * 1.15 + 617.1) / 0.46 = 12,973`` um2 of core, which
at 2:1 rounds to 160.76 x 80.73 um, and with the 1.08 um margin the lane is
162.92 x 82.89 um (13,505 um2, against C0's 171.67 x 87.21 um). The plan's
estimate was about 157 x 80 um from 4,270 um2 of logic.

``flow/d0/lane_check_floorplan.py`` (``make fft_lane_d0.check``) passes all
12 of its checks on the placed and stitched lane. The two new ones count the
pin layer M5, which is vertical, so every north-edge pin leaves on it:

.. code-block:: text

    PASS  fft_lane_d0 north edge pin tracks: 101 pins on 3266 M5 tracks of 156.76 um at 0.048 um (3.1%), 1.55 um a pin
    PASS  fft_lane_d0 east pin pitch: 61 pins in 11.544 um (5.28 a um) on M5 tracks of 0.048 um, 78.26 um from the middle group to the edge offset

The east group at the column-gap end keeps C0's 0.192 um pitch, four M5
tracks a pin, so the shorter edge changes only the room between the groups.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup SS (ps)
     - hold (ps)
     - other
   * - placed
     - 34,358
     - +3.4, TNS 0
     - +10.7
     - 43.3% of the core with taps and register files
   * - clock tree and repair
     - 36,560
     - +1.5
     - +7.9 FF
     - 1,739 hold buffers, 45% utilization
   * - global route and repair
     - 36,682
     - +0.70
     - +10.2 SS, +10.0 FF
     - no overflow; M2 54%, M4 39%, M5 2%, M6 7%; 238,554 um

The worst placed path runs from the W16 unit's operand register into a
product check, as in C0. After global route it is the twiddle multiplier's
partial sum register (``u_twiddle.partial_sum_q[94]``), with W16 product
checks 0.3 ps behind. The stages took 1.5 (synthesis), 0.7, 3.7, 0.2, 3.7
and 2.5 minutes at four threads, against C0's 3.3, 0.8, 6.1, 0.2, 3.4 and
about 3.

Top
---

The top follows from the lane as in C0: the channel stays 11.88 um, the
columns 2.12 um apart and the short leg 45.50 um wide, with the height that
puts the notch at 30% of the box. The box is 374.54 x 273.24 um (102,340
um2, against C0's 111,884 and the plan's estimate of about 96,000), with
the notch at x 45.50 to 374.54 and y 179.82 to 273.24 um.

The floorplan's checks (``flow/d0/top_check_floorplan.py``, C0's checks
with D0's settings) pass on the floorplan and on the placed top:

.. code-block:: text

    floorplan: short leg 45.504 um wide, bank columns up to 72.480 um under the mouth at 83.970 um (fit), FIFO 2.224 um from the banks (fit), cells at 31.1% of 9892 um2 of rows (fit)
    PASS mouth: 329 nets on 529 free tracks (62%), 227 long ones on 310 free M4 and M6 tracks (73%), limit 80%
    PASS short leg cells: 18426 cells, 3011 um2 x 1.15 on 9750 um2 of rows, 35.5% (limit 46%)
    PASS bank drop VDD: 5.88 mV (0.93%) at x 44.22 y 23.58 um with the M6 mesh, 1.33% on the M7 straps alone, ...
    PASS bank drop VSS: 6.94 mV (1.10%) at x 43.58 y 23.19 um with the M6 mesh, 1.33% on the M7 straps alone, ...

The short leg lost 12 um of height against C0's, and the bank columns
still stand 11.5 um below the mouth, so the leg did not widen. The bank drop
is an estimate on the floorplan, with the banks at 4 mW each.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup SS (ps)
     - hold (ps)
     - other
   * - placed
     - 19,227
     - -7.4, TNS -30.1
     - +11.7
     - power sum's residue check across the channel, as in C0 (-7.3 placed in
       release 2.0's run)
   * - clock tree and repair
     - 22,909
     - +2.9
     - +6.7 FF
     - 3,219 hold buffers
   * - global route and repair
     - 22,998
     - +0.16
     - +23.1 SS, +10.05 FF
     - no overflow in the first route; 269,287 um; no clock net routed round

After global route the worst setup paths end in the detection FIFO, behind
``det_ready`` (+0.16 ps at ``u_detection_fifo.det_data[18]``), the part that
synthesis mapped against its own 520 ps share.

The top was built three times on the same netlist, once for each form of
the lane's views (section Lane views against flat timing). The first read
the views as C0 writes them, the second an FF view with early arcs, and
the third the same with the lane's clock wires estimated as its tree stage
timed them. Placement is the same in all three. After the tree, hold repair
added 3,042, 3,077 and 3,219 buffers, and global route read setup +5.0,
+1.95 and +0.16 ps, with hold at FF +10.05, +10.0 and +10.05 ps. The
figures here are the third build's.

The top's port registers
~~~~~~~~~~~~~~~~~~~~~~~~

C0's tree took as port registers those within six gates of a port, which
left out the detection FIFO's 109 queue registers behind ``det_ready``, and
a late round had to move them (release 2.0). D0's tree stage takes every
register that the timer finds on a path from a clk-domain input port or to
an output port (``get_fanout`` and ``get_fanin`` through enabled arcs) and
balances them from its first build:

.. code-block:: text

    cts: 423 port registers on the core clock's port paths
    cts: 3 leaves with port registers off the mean of 505.7 ps
    cts: 5 port registers on port_clock_0 behind 0 delay buffers, 526.6 ps against a mean of 505.8 ps

After the tree the 423 registers arrive from -4.1 to +26.7 ps against their
mean at SS (``reports/cts_port_summary.txt``), within the specification's
47.15 ps. Sign-off found 423 port registers on C0's top, whose RTL D0
keeps (release 2.0's run, ``port_skew/func/SS/clk``). Sign-off's own clock
check could not be run on D0 yet: on the globally routed top it stopped
with ``extraction found no routed net``, so its count and skew on D0 wait
for the routed top.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - ``signoff run --early`` (``make fft_lane_d0.early``,
       ``make fft_top_d0.early``) on the stitched database
     - SIGNOFF PARTIAL, 5 passed, nothing failed (18,248 endpoints timed)
     - SIGNOFF PARTIAL, 5 passed, nothing failed (19,498 endpoints timed)
   * - SLVT share after global route (``make check-vt-d0``)
     - 72 of 36,682 cells (0.2%)
     - 68 of 22,998 cells (0.3%)
   * - scan chains
     - 4 chains of 1,113 and 1,114 flops
     - 24 chains, as in C0
   * - global-route overflow
     - 0
     - 0

The placed pictures are ``runs/fft_lane_d0_place.png`` and
``runs/fft_top_d0_place.png``.

Lane views against flat timing
------------------------------

C0 read the hold of the paths from the lanes' outputs up to 10 ps worse
flat than through the lanes' FF views, and answered it with 12 ps of extra
hold uncertainty at the top. D0's first top showed the same gap before
routing. ``make check-view-hold-d0`` times at FF, in the functional mode,
every top register that a lane output reaches, once through the lane's
view and once with both netlists linked flat, on the same top netlist,
the same placement parasitics (``flow/d0/placed_parasitics.tcl``) and the
constraints that the flat check resolved. With the lane's clock-tree views
as C0 writes them:

.. code-block:: text

    endpoints 180
    flat minus view: median -9.57 ps, from -12.92 to 0.17 ps
      -12.92 ps u_lane0 g_capture[0].u_capture.pwr_data[20]$_DFF_P_/D (view 32.10, flat 19.18)

The gap is the same on every lane, so it lies in the lane. Timed alone at
FF with the view's own constraints, the lane's path from ``clk`` to
``pwr_data[20]`` reads 240.6 ps late and 225.8 ps early, with no derate on
either, and the view's arc holds 241.3 ps. The two readings differ in
their loads: ASAP7's Liberty gives each input pin a capacitance range (for
example 1.031 to 1.335 fF on an inverter's input), and OpenSTA loads the
late analysis with the top of each range and the early one with the
bottom. ``write_timing_model`` writes the late arcs, so the top timed the
lanes' launch late in its hold checks as well. The top's derate is applied
to the view's arcs as to any cell, which was checked by timing the path
with the derates off in both readings.

The correction is in the view's generation. At FF, where the top's hold
binds, ``flow/fft_top_d0/lane_views.tcl`` reads the cells from copies
whose input pins keep the bottom of their ranges
(``flow/d0/early_liberty.py``, ``make fft_top_d0.early_liberty``), so the
FF view carries the early arcs. The SS and TT views keep the late ones.
On the same databases:

.. code-block:: text

    worst view 1.53 ps, worst flat 3.11 ps
    flat minus view: median 1.58 ps, from 1.30 to 8.02 ps

Through the corrected view the top now reads hold 1.3 to 8.0 ps worse than
flat, never better, so no extra hold uncertainty is needed.

Both readings above estimate the lane's clock wires at the platform's
figure for clock nets, as C0's views do, while the lane's tree stage times
them on M5 (``set_wire_rc -clock``). Read that way, the flat top also found
the lane's own paths worse than the lane alone had: setup -1.6 ps at SS
inside a W16 unit and hold -7.4 ps at FF inside the input FIFO, against
+1.5 ps and +7.9 ps after the lane's tree. The views are now written, and
the flat check reads the lane, with the clock wires as the tree stage
estimates them. With both corrections, on the third build of the top:

.. code-block:: text

    worst view 10.04 ps, worst flat 12.45 ps
    flat minus view: median 2.86 ps, from 2.41 to 8.84 ps

Where the remaining 2.4 to 8.8 ps come from was not traced. The FF view's early arcs make the
top's setup at FF read the lanes' outputs about 6% early, where the top has
more than 170 ps of setup slack. Sign-off reads one view for each corner,
so it reads these. C0's routed views were written by the same command and
carry late arcs as well, which fits the gap that C0's flat check found; C0
is released and keeps them.

``make check-flat-timing-d0``, C0's flat timing script on these placed
databases (lane clock tree, top global route, placement parasitics), is
recorded below. It times the top on placement parasitics rather than the
global route's, so its figures are not those of the flow's reports.

.. code-block:: text

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS lane setup  lane hold  verdict
    func   SS            1.5          0.0       22.7          0.0      138.3       36.0  PASS
    shift  SS          492.9          0.0       22.7          0.0     9195.3      100.1  PASS
    func   TT          156.8          0.0       15.3          0.0      340.7       20.8  record
    shift  TT          617.9          0.0       15.3          0.0     9397.7       63.2  record
    func   FF          221.5          0.0        9.8          0.0      455.7       12.5  PASS
    shift  FF          688.8          0.0        9.8          0.0     9512.7       41.1  PASS
    flat_timing: PASS

Its first run could not link the netlists, which held taps (fixed, see
``tests/d0_checks.rst``), and its second, on the platform's clock-wire
estimate in the lane, failed on the lane's own paths as described above.

Released revisions
------------------

A0, B0 and C0 stay as released. This command, run on the commit that this
record lands in, lists no file:

.. code-block:: text

    git diff --stat ee9fa9f HEAD -- rtl rtl_c0 eco constraints model tests/cases tests/c0_units \
      tests/fault_reaction tests/scan_shift tests/checks.mk flow/common flow/scripts flow/fft_lane \
      flow/fft_lane_c0 flow/fft_top flow/fft_top_c0 flow/c0.mk flow/signoff.mk flow/signoff_c0.mk \
      flow/stages.mk Makefile signoff/fft_lane.toml signoff/fft_top.toml signoff/fft_lane_b0.toml \
      signoff/fft_top_b0.toml signoff/fft_lane_c0.toml signoff/fft_top_c0.toml signoff/fft_lane.limits.toml \
      signoff/fft_top.limits.toml signoff/fft_lane_c0.limits.toml signoff/fft_top_c0.limits.toml \
      designs/update.py designs/fft_lane.json designs/fft_top.json designs/fft_lane_b0.json \
      designs/fft_top_b0.json designs/fft_lane_c0.json designs/fft_top_c0.json tb ':!tb/pending'

D0's flow is in files of its own (``flow/d0/``, ``flow/fft_lane_d0/``,
``flow/fft_top_d0/``, ``flow/d0.mk``, ``designs/update_d0.py``), and D0's
scripts that repeat C0's (the top's clock tree and global route) are
copies with D0's names, so that no C0 database changes. Outside them,
``flow/ci.mk`` moved CI's flow to D0 and includes ``flow/d0.mk``, and
``tb/pending`` has D0's row in place of C0's.

What failed or was not checked
------------------------------

* The polarity lever fails sign-off's proof against the RTL at the lane and
  is left out (``runs/d0_synthesis.rst``). Its 906 cells are not recovered.
* Sign-off's clock check, and so its own count of port registers and its
  port skew, need a routed top. The tree's figures above are OpenROAD's on
  placement parasitics.
* No detailed route, extraction or whole sign-off run has been made on D0.
  Closure and release 3.0 are later work.
* The lane is 34,713 cells against the requirements' estimate of about
  25,000 (``tb/pending``).
