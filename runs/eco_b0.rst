Revision B0 on the final A0 databases
=====================================

Both ECOs ran as scripted stages on the final A0 databases that read SIGNOFF
PASS, the lane's at ``85f45aa`` and the top's at ``a607ef8``. ECO A runs
first on the lane, and ECO B then runs on the top with the B0 lane's views.
The ECO scripts are ``flow/fft_lane/eco_a.tcl`` and ``flow/fft_top/eco_b.tcl``,
and the make targets ``fft_lane_b0.final`` and ``fft_top_b0.final``.

ECO A on the lane
-----------------

::

    roundings: 32
    cells added: 160
    fill removed around the patch: 668 cells
    nets routed again: 128, new nets: 160
    routing markers: 0

The script found the same 32 roundings as on the previous A0 lane. Detailed
routing at four threads took 42 minutes (four iterations, 604 markers after
the first), most of it in the router's pass over the whole lane. The final
report reads SS setup +19.13 ps, hold +24.98 ps at SS and +6.51 ps at FF,
against +19.0, +25.2 and +6.5 ps on A0.

ECO B on the top
----------------

The first trial of the script, on the previous A0 top, stopped its detailed
route twice with DRT-1231 (a scan enable pin without an access point) on
flops far from the patch, and each stop restarted the router, 197 minutes
in all. The committed script (``4e545e5``) takes the wires off all 103 scan
enable nets before the route, as well as off the nets that the patch
touches, and routes at the ten threads of the top's other ECO rounds. A
trial on the final A0 top with the A0 lane views, and then the run with
the B0 lane views, both routed without a stop::

    registers: 88 source flops, 43 noise and 2 noise residue flops
    A0 noise cone: 321 cells from 88 source flops
    patch inputs: 26 on source QN nets, 62 behind buffers of the cone
    patch: 274 cells, 274 nets
    A0 cells removed: 248, kept for other loads: 73
    hold buffers: 0, then at the noise registers without new wires: hold 10.5 ps, setup 349.4 ps
    new cells legalised within 2.318 um of their places
    scan enable nets routed again: 103
    nets routed again: 478
    routing markers: 0, of which 0 carried over from stopped attempts

The ECO stage took 25 minutes, detailed routing four iterations to 0
markers. Taking each sum bit behind the existing buffer of its A0 cone,
where the A0 adder took most of its inputs, kept the load of the QN nets
that also feed the window's running sums. On the previous top, where the
patch hung on the QN nets themselves, seven lead and trail sum registers
lost up to 19.8 ps of setup. No hold buffer was needed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - lane A0
     - lane B0
     - top A0
     - top B0
   * - verdict
     - PASS, 29 groups
     - PASS, 29 groups
     - PASS, 29 groups
     - PASS, 30 groups
   * - setup at SS (ps)
     - +19.0
     - +19.1
     - +8.6
     - +8.8
   * - hold, worst corner (ps)
     - +6.5 (FF)
     - +6.0 (FF)
     - +1.3
     - +0.9
   * - cells added, removed, moved
     -
     - 160, 0, 0
     -
     - 274, 248, 0
   * - registers proved equal to the B0 synthesis
     -
     - 4,785 of 4,785
     -
     - 4,579 of 4,579
   * - static IR drop, worst rail
     - 0.68%
     - 0.68%
     - 0.94%
     - 0.94%
   * - power at TT (mW)
     - 50.8
     - 50.8
     - 262.4
     - 262.2

Each B0 run is ``signoff run signoff/LEVEL_b0.toml --record`` on the
databases above, both at ``4e545e5``, and
its figures are in ``signoff.csv``. The ``[frozen]`` tables hold pins,
outline and clock tree at both levels and the place of every A0 cell in the
lane, and no A0 cell moved at either level. The top's worst hold is that of
sign-off's own worst case, at the port registers, as on A0. Its run has one
group more than the lane's, ``levels``, which reads the lanes' GDS inside the
top. The top's drc took 29 minutes of the run's 44 and found 0 markers in
the judged rules on 252 of 1,260 windows. One mutant survives at the top, the
same lane rounding check as on A0 (``tb/README.rst``).

Own checks on B0
----------------

Run on the B0 final databases with the targets of ``tests/checks.mk`` and
``flow/signoff.mk`` at ``3f6966c``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-fault-path-b0``
     - PASS, worst 4 register stages from a lane checker, 3 from a top checker
   * - ``check-vt-b0``
     - PASS, SLVT 1.2% of 51,394 lane cells, 0.7% of 28,929 top cells
   * - ``check-scan-shift-b0``
     - PASS, all 24 chains in both clocks (290 s)
   * - ``check-flat-timing-b0``
     - PASS, func SS setup +8.8 ps, hold +10.3 ps at SS and +6.4 ps at FF
   * - ``check-lane-crossing-b0``
     - PASS, 0 um of top wire on M1 to M6 inside the lanes
   * - ``check-fault-reaction``
     - PASS, injected into every checker class through the ring, 4 cycles
       from a lane checker and 3 from a top checker, on the RTL and the
       final netlists of A0 and B0 (``tests/fault_reaction/README.rst``)
   * - ``check-floorplan-final-b0``
     - PASS, with the A0 floorplan's mouth report, which B0 keeps

Not run
-------

``make signoff`` from a clean checkout, which rebuilds both revisions from
committed files and runs every step above, has not been run. The B0
databases here were built from the A0 databases of the build folder, which
``make fft_lane.final`` and ``make fft_top.final`` reproduce from an empty
folder.
