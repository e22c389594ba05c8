Revision C0: detailed routing, timing rounds and sign-off
=========================================================

C0's lane and top were routed from their global-route databases of
``runs/c0_placement.rst`` (RTL ``62bb8f8``) in the order that closed A0: the
lane's detailed route, two timing rounds on its extracted parasitics, the
final database, GDS and views, and the top's detailed route on the lane's
clock-tree views followed by its rounds on the routed lane's views. Both
routers ran side by side on cores of their own, the lane's at eight threads
on cores 0 to 7 and the top's at seven on cores 8 to 14. Timing in this
record is from the flow's own sessions unless sign-off is named.

Lane
----

The detailed route took 17.4 minutes and ended clean after four
iterations, with 212,064 um of wire (M4 37%, M3 28%, M2 26%).

::

    [INFO DRT-0199]   Number of violations = 9630.
    [INFO DRT-0199]   Number of violations = 1072.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Its extracted timing read +20.9 ps of setup and +1.9 ps of hold. The first
timing round, A0's common script unchanged, inserted the register-file clock
buffers and 95 hold buffers and then stopped in the router's third
iteration:

::

    [ERROR DRT-1231] Pin u_bf3.in_residue\[2\]$_DFF_P_/SE does not have access point

The flop was on no net that the round had touched. We wrapped the router so
that a pin named in DRT-1231 has the wires of its instance's nets taken out
and the router runs again (``flow/common/route_access.tcl``). The second
attempt went through, but the router had dropped every wire with the error
and routed the whole lane again. It then held 137 markers from the second
iteration to the fortieth. Nearly all of them lay between clock nets and the
M1 and M2 rails at the nets' drivers, on the trees' root nets and gated
clocks, which CTS gives a double-spacing rule.

::

      116 violation type: Metal Spacing
        9 violation type: Lef58EolKeepOut
        6 violation type: Short
        4 violation type: Lef58CutSpacingTable
        2 violation type: Lef58SpacingEndOfLine
    srcs: net:clknet_0_u_minus_j1.gated_clk net:VSS
    bbox = (50.1300, 29.7090) - (50.1660, 29.7270) on Layer M1

A third round kept every unchanged cell in place and gave the incremental
global route the clock layers and adjustments of the global-route stage. It
reached the same 139 markers after one iteration, so the moved cells were
not the cause. The placement around each marker was the same as in the
routed database, and the markers sat on wires that the round had not
touched. We did not find why the router accepts these wires in its own
session and not in an ECO's. An attempt to count them in ``route.odb`` with
``drt::check_drc`` did not finish within its 15 minutes and gave no answer.

The fourth round takes the double-spacing rule off the 42 clock nets that
carry one and routes them again at the default rule
(``flow/common/timing_eco_c0.tcl``). It routed clean in four iterations, and
DRT-1231 did not come back. The second round then repaired the hold that the
new register-file clock buffers had moved.

.. list-table::
   :header-rows: 1

   * - lane round
     - hold buffers
     - nets routed again
     - markers by iteration
     - setup / hold after (ps)
     - minutes
   * - first, A0's script
     - 95
     - 694
     - 393, 138, stopped by DRT-1231
     -
     - 11.8
   * - first, with the router run again
     - 95
     - 694, then every net
     - 9,881 ... 137 at the 40th
     - +19.7 / -9.8
     - 31
   * - first, unchanged cells held
     - 95
     - 436
     - 441, 139, stopped by DRT-1231
     -
     - 12
   * - first, clock nets at the default rule
     - 95
     - 478
     - 389, 26, 18, 0
     - +21.5 / -7.5
     - 11.2
   * - second
     - 30
     - 90
     - 123, 2, 1, 0
     - +21.5 / +5.3
     - 10.6

The final lane fills 45% of its core (6,458 um2 of cells, 41,220 at
synthesis). The flow's own final session reads +21.47 ps of setup at SS and
+5.31 ps of hold at FF, with no slew, capacitance or fanout violation.

Top
---

The top's detailed route took 20.1 minutes on the lane's clock-tree views
and ended clean after four iterations, with 232,630 um of wire (M3 30%, M2
25%, M4 23%, M5 and M6 9% each, M7 1%). On the routed lane's views its
extracted timing read -9.6 ps of setup, on the power sum's residue check as
at placement, and -4.0 ps of hold.

The rounds follow A0's order, with the changes of the lane's rounds (only new
and resized cells move, clock nets at the default rule, the router run again
on pins without access point), and each one-corner round reads the SPEF
before the SDC, as sign-off does, so that the port budgets count from the
register that sign-off picks. No round adds hold uncertainty on the input
port registers.

Sign-off's static drop on a trial final made straight from the routed top
read 1.62% on VDD against the top's 1.2%, at the register-file clock buffers
of the pocket above the detection FIFO:

::

    fail drop/VDD: 1.6239 % (at most 1.2), 11.4 mV at regfile_clock_buffer_3 (22.032, 33.75)

This is the pocket that A0's supply round answers, so C0 takes that round
unchanged. It moved four buffers by 4.3 to 4.5 um to the nearest core VDD
strap, and sign-off's drop on the next trial final read 1.06% on VDD and
0.87% on VSS.

The first SS round stopped in its setup repair with RSZ-0074 (a global route
to 1 of 5 pins) on a net whose driver the slew loop had just resized, so the
resized nets now get global routes before the repair. With a slew target of
290 ps on repair_design, that round inserted 153 buffers and routed 508 nets
again, and the reroutes left the BUFx2 ``place4581`` driving 218 um across
the channel, with 470 ps at lane 1's pin ``in_q_res[1]``. A trial sign-off of
the database after the hold round read:

::

    fail slew/func/SS: 1 pins over; worst place4581/Y 0.3245 ns (at most 0.32)
    fail setup/func/SS: -0.002294 ns (at least 0), g_capture[3].u_capture.u_check...g_node[11].low$_DFF_P_/QN
         to g_capture[3].u_capture.mismatch$_SDFF_PN0_/D; 1 of 9615 endpoints miss

The last SS round therefore keeps repair_design at the kit's limit and sizes
up the driver of every pin over 290 ps, loads and ports included.

Flat timing on that trial final read hold misses that the lanes' views do
not show, all on top registers behind lane outputs:

::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS lane setup  lane hold  verdict
    func   SS           -2.3         -2.3        5.5          0.0       59.0        5.5  FAIL setup
    func   TT          155.2          0.0       -2.9         -8.8      310.6       -2.9  record
    func   FF          201.8          0.0       -7.5       -152.6      449.8       -7.5  FAIL hold
    shift  FF          570.7          0.0       -2.4         -2.6     5596.8       -2.4  FAIL hold

The worst path runs from a flop in lane 3's power check through the lane's
``output70`` to ``g_capture[3].u_capture.pwr_data[26]``, where sign-off
through the FF view read at least +2.1 ps. A last round at FF gives the 180
top registers that a lane output reaches extra hold uncertainty of 12 ps and
repairs their hold.

.. list-table::
   :header-rows: 1

   * - top round
     - corner
     - change
     - nets routed again
     - markers by iteration
     - setup / hold after, in its own session (ps)
   * - timing
     - SS and FF
     - register-file clock buffers, port buffers, 147 hold buffers, clock nets at the default rule
     - 356
     - 611, 94, 76, 2, 2, 0
     - +1.4 / +7.6
   * - supply
     - SS and FF
     - four register-file clock buffers moved to the core straps
     - their nets
     - 60, 0
     -
   * - setup, target 290 ps on repair_design
     - SS
     - 153 buffers in 86 nets, 17 buffers sized up, setup repair
     - 508
     - 2,533, 144, 79, 5, 5, 0
     - -2.3 / +5.1
   * - hold
     - FF
     - 17 hold buffers
     - 34
     - 80, 9, 6, 0
     - +201.8 (FF) / +5.4
   * - slew
     - SS
     - 15 buffers sized up, drivers of loads and ports included, setup repair
     - 18
     - 238, 7, 4, 0
     - +6.7 / +4.6
   * - boundary hold
     - FF
     - 155 hold buffers behind the lane outputs, at 12 ps more hold uncertainty
     - 310
     - 706, 199, 145, 16, 1, 1, 0
     - +201.8 (FF) / +4.6

Sign-off and own checks
-----------------------

Both levels were signed off with ``--record`` on the finals of the flow at
``0a95112`` (lane rounds at ``bf2de41``), in the development build folder:

::

    SIGNOFF PASS fft_lane_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fft_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier lane run of the same database read every group but ``record``,
which failed only because ``runs/signoff.csv`` had no C0 row yet.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at SS (ps)
     - +21.5
     - +5.8, on the residue check of lane 3's capture
   * - hold at SS / FF, worse mode (ps)
     - +19.8 / +10.0
     - +4.7 / +7.3
   * - static drop, VDD / VSS
     - 0.46% / 0.45%
     - 1.06% / 0.87%
   * - power at TT (mW)
     - 48.3
     - 252.1 with its four lanes
   * - wire (um)
     - 212,355
     - 230,800
   * - cell area (um2)
     - 5,790
     - 3,800

The drop, power and FF and SS timing rest on the register files'
typical-only views and assumed power, so they are estimates. The top's drc
ran on 232 of its 1,160 windows, and the lane's on 36 of 162, as sign-off
draws them.

``make checks-c0`` then ran every own check of C0 on the final databases and
netlists, and each passed:

::

    PASS  check-x-c0                         19 s
    PASS  check-c0-units                    180 s
    PASS  check-fault-path-c0                13 s
    PASS  check-vt-c0                         2 s
    PASS  check-scan-shift-c0               201 s
    PASS  check-flat-timing-c0              413 s
    PASS  check-floorplan-final-c0           18 s
    PASS  check-lane-crossing-final-c0        4 s
    PASS  check-fault-reaction-c0          1173 s

Flat timing read setup +5.8 ps at SS and hold +9.9 ps at SS and +7.5 ps at
FF in mode func, +7.5 ps through the lanes' pins. The injections reached
``fault_code`` in 4 cycles from every lane checker class and 3 from every top
class, on the RTL and on the final netlists. The SLVT share is 0.6% at both
levels, the fault path at most 4 register stages, and the routed top has
0 um of wire on M1 to M6 inside the lanes.

``make handoff-c0`` then copied C0's views from these finals with its
manifest (``handoff C0: PASS``). What was not run is ``make signoff-c0``
from a clean checkout, so no rebuild has shown that these stages repeat.
Several top stages ran more than once while the rounds were fixed, and the
finals come from the last run of each.
