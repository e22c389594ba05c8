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

A drop probe on the placed top (``flow/scripts/drop_probe.tcl``, TT, banks
and FIFO at 4 mW each, lanes at 50.8 mW) read 0.33% to 0.34% at the four
banks, 0.56% at the FIFO and 0.86% at the lanes' own supply points, against
the top's 1.2%; the core's M6 straps cross the whole short leg and tie every
M7 strap there.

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

Detailed route and the first timing round
-----------------------------------------

With the slots at 0.072 um the detailed route ended with 0 markers in 31
minutes on 10 threads. On its extracted parasitics setup was -1.6 ps (TNS
-2.3 ps) and hold 0.0 ps. The timing round on the routed database
(``flow/common/timing_eco.tcl``, both corners in one session) completed this
time: 127 hold buffers, setup repair, and a detailed route of the touched
nets to 0 markers in 19 minutes. Its own reading after extraction was setup
-0.1 ps and hold +9.1 ps. No top wire lies inside a lane on M1 to M6
(``make check-lane-crossing`` on the routed DEF: 0.00 um in all four lanes).

Sign-off by class
-----------------

The whole sign-off run on that first final database (``signoff run
signoff/fft_top.toml --record`` at ``cea2abc``) read::

    FAIL  clocks       16 of 17 items passed
        fail pending/port_skew/*: nothing fails under the pending row fft_top:clocks:port_skew/*: remove the row
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.8286 % (at most 1.2), 12.8 mV at regfile_clock_buffer_1 (22.032, 33.75)
    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst place4731/Y 0.3568 ns (at most 0.32), place4798/Y 0.3502 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -9.6e-05 ns (at least 0), u_power_sum.u_check_pair_high...g_node[0].high$_DFF_P_/QN to u_power_sum.u_check_total...g_node[17].low$_DFF_P_/D; 1 of 9625 endpoints miss
        fail hold/func/FF: -0.005844 ns (at least 0), cube0_i[6] to in_i[6]$_DFF_P_/D; 12 of 9497 endpoints miss
    FAIL  drc          3 of 4 items passed
        fail pending/rule/M4.W.3: nothing fails under the pending row fft_top:drc:rule/M4.W.3: remove the row
    SIGNOFF FAIL fft_top (not signed off): 24 passed; failed: ir, drc, clocks; open: slack, electrical

Flat timing (``make check-flat-timing``) on the same databases read setup
-0.1 ps at SS and hold -5.8 ps at FF (TNS -31.4 ps) in mode ``func``, and
passed in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - class
     - ``5fbd8af``
     - first final on one channel
     - cause
     - fix
   * - slack
     - setup -435.3 ps, hold -207.7 ps at FF
     - setup -0.1 ps at SS, hold -5.8 ps at FF (12 endpoints, cube inputs)
     - the ECO round loads both corners, so the SDC's reference register
       for the port budgets is the one nearest the mean at both corners;
       sign-off and flat timing take one corner at a time
     - a round of slew and setup repair at SS and one of hold repair at FF,
       each in a one-corner session (``flow/fft_top/corner_eco.tcl``)
   * - electrical
     - 21 slew pins, worst 897 ps
     - 10 slew pins at SS, worst 357 ps
     - repair_design in the two-corner round
     - repair_design in the SS round
   * - clocks
     - port registers 116.5 ps from their mean
     - pass
     - the clock trunk ran through lanes 1 and 2
     - the floorplan; the pending row goes
   * - ir
     - pass (0.80% VDD, 0.88% VSS)
     - VDD 1.83% at the lower banks' clock buffers
     - the buffers stand in a pocket between the FIFO's and the banks'
       halos, whose rails reach a core strap 4 um away
     - ``flow/fft_top/supply_eco.tcl`` moves each register-file clock
       buffer beside the nearest core VDD strap of its row
   * - drc
     - 1,478 ``M4.W.3``
     - pass
     - lone 96 nm pads of two-row vias (``top_drc_m4w3.rst``)
     - one-row vias; the pending row goes

The rounds after the first final
--------------------------------

``flow/fft_top/supply_eco.tcl`` moved the four register-file clock buffers
that stood farther than 1 um from a core VDD strap (4.3 and 4.5 um) beside
the nearest one, and routed their nets again to 0 markers. The round of
slew and setup at SS then repaired setup (-0.13 to +2.25 ps in its own
session), but its ``repair_design`` judged slew on estimated parasitics and
left the 10 pins over the limit.

The first hold round at FF, on the flow's constraints, read +8.8 ps and
found nothing to repair. On mode func's constraints it read the same. Our
FF session, on sign-off's own database and parasitics, took
``u_bank_memory.read_register[0]`` (318.7 ps) as the register nearest the
mean clock arrival, while sign-off took ``u_cfar_threshold.partial[45]``
(287.4 ps), so our session read +25.5 ps of hold on the cube inputs where
sign-off read -5.8 ps. The cause was found later (see the end of this
record). The hold round
(``flow/fft_top/hold_eco.tcl``) therefore gives the 721 input port registers
45 ps of hold uncertainty and repairs hold with a 5 ps margin: 190 hold
buffers, 0 markers after routing.

The whole sign-off run on that database (at ``cb3bd64``, stopped after the
groups below to start the next round) read::

    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 10 pins over; worst place4731/Y 0.3569 ns (at most 0.32), place4798/Y 0.3502 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.000658 ns (at least 0), u_power_sum.u_check_pair_high...g_node[14].low$_DFF_P_/QN to u_power_sum.u_check_pair_high.mismatch$_SDFF_PN0_/D; 1 of 9625 endpoints miss

Hold passed in every mode and corner. The static drop was 0.88% on VDD and
0.94% on VSS, both at the lane clock root by the clock pin, against 1.2%.

The slew round (``flow/fft_top/slew_eco.tcl``) reads the extracted
parasitics at SS, sizes up each buffer whose output slew is over the limit,
one size a pass, and repairs setup with a 3 ps margin.

The final database
------------------

The slew round sized up 10 buffers (BUFx2 to BUFx3 and BUFx3 to BUFx4f),
after which no output was over the limit, and routed the 40 touched nets to
0 markers. ``fft_top.final`` takes its database: 28,903 cells (0.7% SLVT) and
232,214 um of signal wire.

The whole sign-off run on it (``signoff run signoff/fft_top.toml --record``
at ``a607ef8``) reads::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2142 s
    figures: ... die_area_um2=1.2401e+05 ... power_mw=262.44 period_ns=0.943 setup_slack_ns=0.008644 hold_slack_ns=0.001315 ...
    SIGNOFF PASS fft_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop is 0.88% on VDD and 0.94% on VSS, both at the lane clock root
by the clock pin. Flat timing (``make check-flat-timing``) on the final
databases of both levels passes::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS lane setup  lane hold  verdict
    func   SS            8.6          0.0       10.3          0.0      102.0       21.1  PASS
    shift  SS          512.6          0.0        8.0          0.0     5410.0       67.4  PASS
    func   FF          204.8          0.0        6.3          0.0      403.5        6.3  PASS
    shift  FF          705.4          0.0        8.8          0.0     5589.5       11.2  PASS

.. list-table::
   :header-rows: 1

   * - class
     - first final on one channel
     - final
   * - slack
     - setup -0.1 ps, hold -5.8 ps at FF
     - setup +8.6 ps, hold +1.3 ps
   * - electrical
     - 10 slew pins at SS, worst 357 ps
     - none
   * - clocks
     - pass (stale pending row)
     - pass
   * - ir
     - VDD 1.83%
     - VDD 0.88%, VSS 0.94%
   * - drc
     - pass (stale pending row)
     - pass

Not checked here: the sign-off run samples 252 of the die's 1,260 windows
for drc, and the lane's own drc 38 of 190.

``make check-scan-shift`` on the final netlists of both levels passes: all
24 chains shift their pattern with the expected lengths and polarities, 23
on ``clk`` and chain 23 on ``ring_clk`` (247 s).

The reference register, found later
-----------------------------------

``at_mean_arrival`` picks its register when the SDC is sourced, from the
parasitics loaded at that moment. Our one-corner sessions read the SDC
before the SPEF, so the register was picked on no wire parasitics at all.
Sign-off reads its parasitics first. On the final A0 top at FF (mode
``func``), a session that reads the SDC first picks
``u_bank_memory.read_register[0]`` at a mean of 220.3 ps, and one that
reads the SPEF first picks ``u_cfar_threshold.partial[89]`` at 306.9 ps,
which is sign-off's choice. The fix is to read the SPEF ahead of the SDC in
the ECO rounds. Those scripts belong to A0's signed-off database, and
changing them would rerun every round after them, so they stay as they are
and keep the 45 ps of extra hold uncertainty on the input port registers,
which covers either choice.

