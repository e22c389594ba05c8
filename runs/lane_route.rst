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

What is open
------------

One hold endpoint misses at SS by 3.14 ps: the SI pin of
``u_bf3.g_memory.u_delay.u_check_im...g_node[1].high``. It is a scan shift
path, so mode shift at sign-off will also see it. The timing ECO stage on
the routed database that is to fix it has not been written yet.

Not run yet: the sign-off command on the routed lane (DRC, LVS, timing with
its own extraction, power and drop).
