Integration notes
=================

These notes are for the chip team that places ``fft_top`` in the radar
processor. The ports, registers and resets are in the interface document,
and the numerics in the specification.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/fft_lane/``
and ``build/handoff/fft_top/``, and ``make handoff.gds`` (or ``.lef``, ``.lib``,
``.netlist``, ``.spef``, ``.sdc``) copies one kind. Each target first brings
the final stages of its levels up to date, so from a clean checkout it builds
them. Every folder gets ``manifest.tsv``, which lists each file with its view,
the make target that produced it and its SHA-256. A copy fails if its source
is missing, or if a view is older than the database it is written from.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - contents
   * - ``fft_lane.gds``, ``fft_top.gds``
     - ``fft_lane.gds``, ``fft_top.gds``
     - layout streamed from the final DEF, the lane's stream merged into the
       top's
   * - ``fft_lane.lef``
     - ``fft_lane.routed_views``
     - abstract of the lane with ``SYMMETRY X Y``: obstructions over the
       whole lane on M1 to M6, except a slot 0.072 um either side of each M5
       pin, as deep as the pins
   * - ``fft_lane_SS.lib``, ``fft_lane_TT.lib``, ``fft_lane_FF.lib``
     - ``fft_lane.routed_views``
     - timing model of the lane's ports at each corner
   * - ``final.v`` of each level
     - ``fft_lane.final``, ``fft_top.final``
     - netlist without fill, decap and tap cells; the top's instantiates the
       lane as ``fft_lane``
   * - ``final.SS.spef``, ``final.TT.spef``, ``final.FF.spef`` of each level
     - ``fft_lane.final``, ``fft_top.final``
     - extracted parasitics; the lane's are read with ``-path u_lane0`` to
       ``u_lane3``
   * - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - committed
     - the top's constraints by mode; both modes source ``common.sdc``
   * - ``views.sdc``
     - committed
     - the constraints that the lane's Liberty views were written with

Each Liberty view of the lane is written in an OpenROAD session of its own
with one corner loaded, from ``views.sdc``, which has no driving cell. With
several corners loaded the fast view would get the slow clock-to-output and
hide hold misses at the top.

``common.sdc`` sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
places each port budget at the mean clock arrival of the top's own registers.
An integrator without that file must give the same reference another way.
Read flat, it would also average the lanes' registers, so ``make
check-flat-timing`` resolves the SDC in a session of the top with the lanes as
abstracts and times the flat netlist with the result.

Several views rest on estimates:

* The kit has one set of extraction rules, so the TT and FF parasitics are
  copies of the one extraction.
* The register files have a typical view only, which the SDC derates by 1.5
  at SS and by 10% at FF. Every slack through a register file is an estimate.
  The lane's Liberty views do not rest on them, because every lane port
  meets a flop.
* The register files have no layout in the kit, so their cells are empty in
  both GDS files, and DRC and LVS see only their LEF.
* The lane's Liberty views are abstracts. Flat timing of both netlists with
  their parasitics (``make check-flat-timing``) is the reference for paths
  across the lane boundary.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``ring_clk`` at 100 MHz, with no phase relation.
Both resets are active low and may be asserted and released at any time,
each alone. Each is synchronized inside the block, so the clock of its domain
must run for at least two cycles after the reset pin rises before the domain
leaves reset. During scan shift both clocks run at 100 MHz and ``scan_en``
is held high.

Placement in the chip
---------------------

The block is L-shaped, 413.42 x 299.97 um, and the safety island fills its
north-east notch (x 45.50 to 413.42, y 198.72 to 299.97). Every port stands
on the 45.5 um short leg along the west edge. The cube streams arrive on its
west edge around the height of the lanes' channel (y 78 to 121), grouped by
lane. Clock, resets, detections, ring and scan ports are on its south edge,
and ``fault_code`` leaves on the notch's west edge at its south end, towards
the safety island. The four lanes fill the long leg along the south edge,
and no top signal crosses them below M7. Port budgets are
counted from the mean clock arrival at the port registers. They assume that
the memory subsystem launches the cube streams 470 ps before the capturing
edge and that the point-cloud block and the safety island capture 425 ps and
330 ps after the launching edge.

The lane's abstract blocks M1 to M6 over the whole lane but the slots at its
pins, so a top that places the lane elsewhere reaches its pins only from the
pin edge, on M5. The top uses metal up to M7. The chip's M8 straps are assumed at a 40 um
pitch for each rail, and the top's vertical M7 straps are fed where they
cross them. Those straps are 0.544 um wide and stand 2.7 um apart (a pair
every 2.7 um), across the lanes too, where they drop onto the lanes' M6
supply straps.

Configuration
-------------

After power-up both resets must be applied. The core then reloads the
committed configuration, which is the default one until the first commit, and
raises ``cube{k}_ready``. A new configuration is written to ``GUARD``,
``TRAIN`` and ``ALPHA`` and committed with ``COMMIT``. It takes effect at the
next range-bin boundary, and the cube that is in flight keeps its own
configuration bin by bin.

Faults
------

``fault_code`` is a set of sticky flags, one per checker class. A flag is
cleared by a write to ``FAULT_CLEAR`` or by a core reset. The per-lane and
per-class event counts on the ring tell the safety software where a fault
came from. Every class can be exercised in the field with ``INJECT``, which
arms one injection in one lane or in the top.
