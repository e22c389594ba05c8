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
