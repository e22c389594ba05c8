Lane scan chains, clock tree and first routing attempt
======================================================

This run starts from the placed lane at ``BF_WIDTH`` 17 (WNS -4.3 ps with
ideal clocks) and goes as far as detailed routing, which was stopped.

Scan chains
-----------

The 4,782 scan flops are ordered by row, snaking, and cut into four chains
of 1,195 and 1,196 flops. ``scan_in[c]`` drives the first SI of chain ``c``
and the last QN drives the existing ``scan_out`` buffer in place of its tie
cell. SDFHx1 has only QN, so chains 0 and 2 (odd length) come out inverted.
``make check-scan-shift`` shifted 300 random bits through every chain of the
stitched netlist with no error.

Clock tree
----------

The tree has a BUFx12 root, clock wires estimated on M5, and the register
files' clock pins taken off before the tree and hung on the nearest leaf
below their own clock gate afterwards. Timing was then repaired at SS and FF
in one session.

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion, min / mean / max
     - register files
     - setup WNS / TNS
     - hold
   * - SS
     - 245 / 276 / 340 ps
     - 363 ps
     - -1.90 / -2.59 ps
     - +11.76 ps
   * - FF
     - 140 / 159 / 218 ps
     - 232 ps
     - +193.6 ps
     - +6.85 ps

Before repair the worst corner read WNS -123.3 ps, TNS -6,276 ps and hold
-105.1 ps. Repair added 227 setup buffers and 1,571 hold buffers and resized
228 cells, for 7,229 um2 (44%). SLVT rose to 321 of 50,703 cells (0.6%).
The register files are clocked about 90 ps after the mean flop, which is the
skew that the hold buffers pay for.

Routing
-------

Global routing took 15 s with no overflow (331,697 um of wire, M2 at 48.7%).
With estimated parasitics at SS it read WNS -57.6 ps, TNS -5,490 ps and hold
-2.0 ps, and the routing step has no timing repair yet.

The first detailed route stopped after 8.4 minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net
      u_bf1.g_memory.u_delay.g_128x64.u_regfile.read_data\[0\] ...

All 570 register-file pins were also reported off the routing grid
(DRT-0418). The macros stand at y = 1.080 um, which puts every pin half an
M4 pitch (24 nm) off the platform's M4 tracks. The routing step now moves
the M4 tracks onto the pins, since no standard cell has an M4 pin, and both
messages went away. The better fix is in the floorplan: place the register
files at a multiple of 0.048 um.

The second detailed route was stopped by hand after 35 minutes on 8 threads,
because it could not end before the session's deadline::

    [INFO DRT-0199]   Number of violations = 15172.
        Completing 30% with 11625 violations.

Not run: the rest of detailed routing, fill, GDS, extraction, the routed
views and any sign-off timing. Ideas for the next attempt are a higher M2
adjustment, which moves wire off M2, and timing repair after global routing.
