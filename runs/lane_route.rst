Lane routing to GDS and the routed views
========================================

This run takes the lane from its clock tree (``cts.odb``, 50,703 cells) to a
routed database with no router markers, the GDS, and the routed LEF and
Liberty views. Routing is now two saved stages, ``fft_lane.groute`` and
``fft_lane.route``, so that a detailed-route retry starts from
``groute.odb``. Fill and decap cells now go in before detailed routing.

.. image:: fft_lane_final.png

The picture shows cell density of the routed lane without fill, with the three
register files on the south edge and the pins on the north edge.

Why the earlier detailed route did not converge
-----------------------------------------------

The stopped run of the first attempt had::

    [INFO DRT-0199]   Number of violations = 15172.
    Viol/Layer          M1     M2     V2     M3 ...
    eolKeepOut           0   6390      0    328
    Recheck              6   2468      0   1574

About 79% of its markers were on M2. Global routing had loaded M2 to 48.7%
of its derated tracks while M5 and M6 carried 1.2% and 2.2%, because a flat
adjustment of 0.25 leaves the cheap lower layers full. Every standard-cell
pin is reached through M2, so the router had no room there for the
end-of-line keep-out.

We set per-layer adjustments of 0.60, 0.45, 0.30, 0.20 and 0.20 on M2 to
M6. Global routing then put 119,049 tracks of demand on M2 instead of
202,408, and most of the rest moved to M4, still with no overflow. We judged
this at global route (about 20 s a trial) and took it as the only routing
change. The 1,168 markers left after the first optimization iteration were
spread evenly over the die, with none clustered at the register files, so
cell padding and pin-access changes were not needed.

Timing repair at global route
-----------------------------

The routing step had no repair before, and the global-route estimate read WNS
-57.6 ps. The new ``global_route.tcl`` loads SS and FF together, as the clock
tree step does, and runs ``repair_design`` and setup and hold repair on
global-route parasitics, then legalizes and reroutes the touched nets
incrementally.

Repair added 242 buffers and 28 hold buffers, resized 305 cells (268 of them
Vt swaps) and cloned 2, which rerouted 326 nets.

Detailed route
--------------

Eight threads, 79 minutes for the stage, 18.1 GB at peak. The markers fell
by iteration as follows: 11,144, 1,168, 592, 24, 4, 1 and 0. The routed
wire is 251,195 um with 493,244 vias, and 38% of it is on M4. ``check_antennas``
found nothing, though ASAP7 has no antenna rules.

Results
-------

Timing is from ``final.tcl`` with the extracted SPEF read for each corner and
the flow SDC (``scan_en`` free). Register-file figures are estimates, since
those macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route, before repair
     - global route, after repair
     - routed and extracted
   * - SS setup WNS / TNS (ps)
     - -1.90 / -2.59
     - -52.71 / -4,525
     - -0.72 / -2.68
     - +18.58 / 0
   * - SS hold WNS (ps)
     - +11.76
     - +8.58
     - +22.84
     - -3.14
   * - FF setup WNS (ps)
     - +193.6
     - +192.2
     - +192.2
     - +204.7
   * - FF hold WNS (ps)
     - +6.85
     - +4.27
     - +10.13
     - +2.41
   * - overflow
     -
     - 0
     - 0
     -
   * - router markers
     -
     -
     -
     - 0
   * - cell area (um2)
     - 7,229 (44%)
     -
     -
     - 7,252 (45%)

The routed lane has 50,975 cells, of which 581 are SLVT (1.1%), and no slew,
capacitance or fanout violator.

Timing ECO on the routed lane
-----------------------------

The first sign-off run on this database (``783426c``) failed three groups::

    fail hold/shift/SS: -0.009348 ns (at least 0), scan_in[0] to u_bf3.g_memory.u_delay.u_check_im...g_node[1].high$_DFF_P_/SI
    fail slew/func/TT: 189.06 ps (at most 60), u_bf2.g_round_check[1].u_check_difference...g_node[5].low$_DFF_P_/CLK; 35 of 4782 pins over
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2]

The clock slew came from the register files. The clock-tree step hangs both
clock pins of each register file (25 fF each) on the nearest leaf of their
gate's subtree, and that leaf then drove 64 fF, so its flops saw 189 ps of
clock slew at TT against the kit's 60 ps. The bare scan inputs come from
stitching, which joins each chain's first flop to its port after the flow
has buffered the ports.

``flow/common/timing_eco.tcl`` works on the routed database as a stage of its
own. It reads parasitics extracted in a separate session (extraction drops
the router's patches), gives each register file's clock pins a buffer, puts a
buffer behind every input port that meets logic, repairs hold and setup with
a 10 ps hold margin, legalizes, destroys the wires of every net whose pins
moved or changed, and routes again with fill in place.

The first round left FF hold at -28.9 ps on the 64x64's write data: the
register files' clocks now arrive one buffer later, and the round had judged
the new clock nets on estimates. A second round on the parasitics extracted
after the first one repaired it.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - ECO round 1
     - ECO round 2
   * - SS setup WNS (ps)
     - +18.58
     - +19.50
     - +19.57
   * - SS hold WNS (ps)
     - -3.14
     - +25.64
     - +26.02
   * - FF hold WNS (ps)
     - +2.41
     - -28.89
     - +5.60
   * - hold buffers added
     -
     - 68
     - 28
   * - nets routed again
     -
     - 545
     - 444
   * - router markers by iteration
     -
     - 532, 125, 125, 1, 0
     - 273, 73, 70, 13, 13, 0

The lane then has 51,234 cells (581 SLVT, 1.1%) on 7,271 um2 (45%).

Two notes on how these databases were made. Round 1 ran before the stage took
``ECO_SOURCE`` and ``ECO_OUTPUT`` and before its guard for register files
that already have their buffer, so its stamp no longer matches the committed
script and a rebuild runs it again. The top, whose tree buffers the register
files in the clock-tree step, was built against the lane's views from before
these rounds.

Sign-off
--------

The whole run on the database of ECO round 2 (``signoff run
signoff/fft_lane.toml``) passed 24 groups, among them slack in both modes at
SS, TT and FF, clocks, drc, lvs, equiv, routing and power (50.8 mW at TT).
It failed four:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what followed
   * - gatesim
     - every run failed from the all-ones start, on the top's frame-alignment
       assertion at 1 ns, before the core reset had acted
     - the assertions wait for the first reset (``f407c71``)
   * - electrical
     - one SI pin at 373 ps of slew against 320 ps, behind the new scan-input
       buffer
     - ``repair_design`` joined the ECO, and round 2 ran again
   * - ir
     - 3.69% on VDD and 3.64% on VSS against the lane's 0.8%, 25.8 mV at the
       32x46 register file
     - open: the grid over the register files needs more straps and vias,
       which means a new floorplan and a new route
   * - record
     - no row in ``runs/signoff.csv``
     - the last run is made with ``--record``

Round 2 ran again with ``repair_design``. Its routing took six iterations
(342, 74, 12, 12 and 0 markers) and left SS setup at +19.05 ps, SS hold at
+25.96 ps and FF hold at +5.60 ps. The whole run on that database, made with
``--record`` (``runs/signoff.csv``), passed gatesim, electrical and every
other group but ir, once the rows of the three fixed misses were taken off
the pending list::

    OPEN  ir           0 of 2 items passed, 959 s
        fail drop/VDD: 3.6866 % (at most 0.8), 25.8 mV at u_bf3.g_memory.u_delay.g_32x46.u_regfile.u_macro (37.04, 9.624)
    SIGNOFF FAIL fft_lane (not signed off): 24 passed; failed: gatesim, electrical, record; open: ir

The three failures of that line are only the pending rows that no longer
matched a miss. The lane is not signed off while its drop stands at 3.69%.

Second routing, with the register-file grid
-------------------------------------------

The ir miss above came from the register files. A drop probe
(``flow/scripts/drop_probe.tcl``, OpenROAD's static analysis on the
floorplan with the register files at their specification power) read the
same 3.70% at the same point, so the probe was used to choose a new grid
before the lane was placed again. The probe draws each register file's
current at one point of its M4 rails, and the core's straps cross a file only
once every 5.4 um:

.. list-table::
   :header-rows: 1

   * - grid over the register files (probe, register files only)
     - VDD
     - VSS
   * - core straps only (the first routing)
     - 3.70%
     - 3.65%
   * - 0.12 um M5 straps every 1.08 um, joined to M4 and M6
     - 1.00%
     - 0.89%
   * - 0.12 um M5 straps every 0.768 um
     - 0.87%
     - 0.76%
   * - 0.216 um M5 straps every 0.768 um (chosen, ``6cced7b``)
     - 0.37%
     - 0.41%

The lane was then rebuilt from the floorplan on ``6cced7b``, with the same
netlist (48,493 cells at synthesis) and the same flow, on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - place, scan, clock tree
     - 6.9, 0.1, 3.2
     - WNS -1.9 ps, hold +6.9 ps
   * - global route
     - 3.6
     - WNS -0.7 ps, TNS -1.1 ps, hold +23.0 ps SS and +10.0 ps FF, no overflow
   * - detailed route
     - 32.3
     - 11,024, 1,217, 551, 6 and 0 markers
   * - ECO round 1
     - 24.5
     - 2 slew buffers, 124 hold buffers, 564 nets rerouted (513, 134, 132, 2
       and 0 markers); FF hold -30.0 ps behind the new register-file clock
       buffers
   * - ECO round 2
     - 24.2
     - 52 hold buffers, 458 nets rerouted (335, 86, 83, 12, 12 and 0 markers)
   * - final
     - 1.2
     - SS setup +19.0 ps, SS hold +25.2 ps, FF hold +6.5 ps

The routed lane has 51,234 cells (599 SLVT, 1.2%) on 7,272 um2 (45%), and
251,514 um of signal wire. The detailed route took 32 minutes against 79 for
the first routing.

The whole sign-off run on this database (``signoff run signoff/fft_lane.toml
--record``, at ``50e5cf8`` with the lane's ir row taken off the pending
list) reads::

    PASS  power        3 of 3 items passed, 488 s
    PASS  ir           2 of 2 items passed, 564 s
        pass drop/VDD: 0.43214 % (at most 0.8), 3.02 mV at hold7127 (36.261, 20.25)
        pass drop/VSS: 0.67786 % (at most 0.8), 4.75 mV at regfile_clock_buffer_0 (7.722, 36.72)
    SIGNOFF PASS fft_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power is 50.8 mW at TT, setup slack +19.0 ps and hold slack +6.4 ps at
sign-off (``runs/signoff.csv``). The worst VSS point sits in the halo above
the 128x64 register file, where the rails meet no M5 strap of the core's
grid; its margin is 0.12 points. The grid's M4-M5 bar vias have M4 pads of
0.216 by 0.096 um; the lane's own drc passes them, but the top's drc flags
1,478 of them over the lanes' register files as ``M4.W.3``
(``runs/top_route.rst``). The top blocks and cuts the rows in its
register files' halos for the same reason; the lane does not yet.


The lane's two ECO rounds of this routing ran before ``5fbd8af`` changed
``flow/common/timing_eco.tcl`` (a repair that spends its buffer budget no
longer stops the round). The lane's rounds made no such stop, but their
stamps no longer match, so a rebuild runs both rounds again.

Rebuilt with one-row register-file vias
---------------------------------------

The top's drc flagged the grid's two-row M4-M5 vias over the lanes' register
files (``top_drc_m4w3.rst``), so the lane was rebuilt from its floorplan with
every such via swapped for a one-row via whose 72 nm pad stays inside the
rail (1,349 vias, ``flow/common/regfile_vias.tcl``). This also runs both ECO
rounds with the committed script, so ``make fft_lane.final`` from an empty
build folder now reproduces the signed-off database. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 26.1 minutes, 0 markers
   * - ECO round 1
     - SS setup +19.0 ps, FF hold -30.0 ps (the register files' clocks one
       buffer later, as before)
   * - ECO round 2
     - SS setup +19.0 ps, SS hold +25.2 ps, FF hold +6.5 ps

The routed lane again has 51,234 cells (599 SLVT, 1.2%) on 7,272 um2 (45%)
and 251,510 um of signal wire. Its abstract for the top is now written from
the outline and pins alone (obstructions on M1 to M6, slots at the pins), so
the clock-tree and routed views give the same LEF.

The whole sign-off run on this database (``signoff run signoff/fft_lane.toml``
at ``85f45aa``, with the locked outline goals) reads::

    PASS  drc          3 of 3 items passed, 642 s
    PASS  ir           2 of 2 items passed, 729 s
        drop/VDD: 0.45914 % (at most 0.8), 3.21 mV at u_bf3.g_memory.u_delay.g_32x46.u_regfile.u_macro (37.04, 9.624)
        drop/VSS: 0.67786 % (at most 0.8), 4.75 mV at regfile_clock_buffer_0 (7.722, 36.72)
    SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The one-row vias raised VDD's worst drop from 0.43% to 0.46%; VSS is
unchanged. Power is 50.8 mW at TT, setup +19.0 ps and hold +6.4 ps at
sign-off, all within 2% of ``runs/signoff.csv``.
