Integration notes
=================

These notes are for the chip team that places ``fft_top`` in the radar
processor. The ports, registers and resets are in the interface document,
and the numerics in the specification.

Hand-off views
--------------

``make`` builds every view from the committed sources. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - where
   * - synthesized netlists
     - ``make fft_lane.synth``, ``make fft_top.synth``
     - ``build/<level>/synth.v``
   * - lane abstract and timing views
     - ``make fft_lane.views``
     - ``build/fft_lane/views/fft_lane.lef``, ``fft_lane_SS.lib``,
       ``fft_lane_TT.lib``, ``fft_lane_FF.lib``
   * - placed databases
     - ``make fft_lane.place``, ``make fft_top.place``
     - ``build/<level>/place.odb``

Each Liberty view of the lane is written in an OpenROAD session of its own
with one corner loaded, from ``constraints/fft_lane/views.sdc``, which has no
driving cell. With several corners loaded the fast view would get the slow
clock-to-output and hide hold misses at the top.

Routed databases, GDS, SPEF and the final netlists come with the first full
pass through routing, which has not been made yet.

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

The block is L-shaped: the safety island fills its north-east notch. The
cube streams arrive on the west edge, each in the channel of its lane, the
detection and ring ports leave on the south edge, and ``fault_code`` leaves
on the south edge of the notch, towards the safety island. Port budgets are
counted from the mean clock arrival at the port registers. They assume that
the memory subsystem launches the cube streams 470 ps before the capturing
edge and that the point-cloud block and the safety island capture 425 ps and
330 ps after the launching edge.

The top uses metal up to M7. The chip's M8 straps are assumed at a 40 um
pitch for each rail, and the top's vertical M7 straps are fed where they
cross them.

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
