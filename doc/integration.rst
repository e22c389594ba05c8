Integration notes
=================

``fft_top`` is an L-shaped block, 413.42 x 299.97 um, whose north-east notch
is left for the safety island. Its long leg along the south edge holds four
placements of the hardened lane ``fft_lane``, two by two around one channel,
and its 45.5 um short leg on the west holds the top's own logic, its register
files and every port. Two revisions are handed over: A0, the base design, and
B0, which adds ECO A in the lane and ECO B in the top. Both have the same
outline, pins, power grid and constraints, so the chip sees B0 as a change of
views only. Revision C0, released after them, keeps the pins and constraints
on a smaller outline (section Revision C0). Revision D0, in development,
mends three faults at the ports that the released revisions carry (section
Known faults of the released revisions).

These notes are for the chip team that places the block. The ports, registers
and resets are specified in the interface document, and the numerics in the
specification.

Outline and pins
----------------

The notch spans x 45.50 to 413.42 and y 198.72 to 299.97, which is 30.0% of the
bounding box. The lanes fill the long leg, with the 11.88 um channel between
the two rows (y 93.42 to 105.30), and no top signal crosses a lane below M7.
The lane uses metal up to M6 and the top up to M7, which leaves M8 and above
to the chip.
Every signal pin stands on the short leg, and the supply pins are straps over
the whole block:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - extent (um)
   * - ``cube{k}_*``
     - west
     - M4
     - y 88.14 to 110.46, lane 0 lowest, then lanes 1, 3 and 2
   * - ``det_*``
     - south
     - M5
     - x 2.03 to 11.39
   * - ``clk``, ``rst_n``
     - south
     - M5
     - x 12.40 and 12.68
   * - ``ring_*``, ``scan_*``
     - south
     - M5
     - x 13.69 to 30.40
   * - ``fault_code``
     - west edge of the notch (x 45.50)
     - M4
     - y 199.26 to 203.29
   * - ``VDD``, ``VSS``
     - straps over the whole block
     - M7
     - every 2.7 um (see Power grid)

Within each group the pins are in name order, every third track (0.144 um)
on the west and south edges, with ``clk`` and ``rst_n`` every sixth, and every
twelfth track on the notch. The cube streams arrive at the height of the
channel, which carries them east to the lanes. The ``det_*`` pins sit beside
the detection FIFO in the south-west corner, and ``fault_code`` faces the
safety island at the south end of the notch's west edge, nearest the
channel's mouth.

Port budgets are counted from the mean clock arrival at the port registers,
and every ``clk`` port is registered beside its pin. The budgets assume that
the memory subsystem launches the cube streams 470 ps before the capturing
edge and that the point-cloud block and the safety island capture 425 ps and
330 ps after the launching edge.

All lane pins are on M5 along the lane's north edge, 0.024 x 0.384 um at a
0.192 um pitch. In the lane's own coordinates the input stream takes x 3.07 to
10.18, ``clk`` and ``rst_n`` stand at x 91.06 and 91.25, and the controls,
outputs and scan pins take x 167.76 to 179.28. Lanes 0 and 1 (R0 and MY) face
their pins north into the channel, and lanes 2 and 3 (MX and R180) face
theirs south, so the output ends of all four meet at the gap between the
columns.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``ring_clk`` at 100 MHz, with no phase relation.
During scan shift both clocks run at 100 MHz and ``scan_en`` is held high.
``clk`` enters on the south edge, and its tree runs north through the short
leg and then east along the channel, through one buffer at the column gap, to
the four lane clock pins. Each lane's Liberty view gives the lane's own clock
insertion, and the top's tree is built so that the lanes' flops and the top's
own flops are balanced.

Both resets are active low and may be asserted and released at any time,
each alone. Each is synchronized inside the block, so the clock of its domain
must run for at least two cycles after the reset pin rises before the domain
leaves reset. The lanes' ``rst_n`` is synchronous and comes from one register
in the channel, so all four lanes leave reset in the same cycle. A lane placed
in another design must get its reset from a ``clk`` register in the same way.

Power grid
----------

Both levels are parts of one grid. Inside the lane, VDD and VSS are
horizontal M6 straps, 0.288 um wide with one pair every 5.4 um, and these
straps are the lane's supply pins. The top's vertical M7 straps, 0.544 um wide
with one VDD and VSS pair every 2.7 um, run over the whole block, the lanes
included, and drop onto the lanes' M6 straps wherever they cross them. The
M7 straps are the top's supply pins (152 for each rail).

The static drop limit of 2% per rail is shared between the levels, because a
cell in a lane sees the top's drop at the lane's straps plus the lane's own:

.. list-table::
   :header-rows: 1

   * - level
     - share of the 2%
     - measured from
     - down to
   * - ``fft_lane``
     - 0.8%
     - its M6 straps
     - its cells and register files
   * - ``fft_top``
     - 1.2%
     - its M7 straps
     - its own cells, its register files and the lanes' M6 straps

The shares are the ``ir_drop_pct`` limits of the two levels' sign-off
configurations. Register files are counted at 4 mW for each 128x64 or 64x64
and 3 mW for each 32x46. Because each level is measured from its own supply
pins, the chip's grid must hold every M7 strap at the supply (for example
with M8 straps across them), and the drop in the chip's own grid comes on top
of the 2%.

Lane abstract and timing views
------------------------------

The lane's LEF is an abstract with ``SYMMETRY X Y``, so that the top can place
it mirrored. It blocks M1 to M6 over the whole lane, except on M5, where a
strip as deep as the pins is open only in a slot 0.072 um either side of each
pin. A top that places the lane reaches its pins only from the north edge, on
M5, and routes nothing over it below M7. The abstract depends on the outline,
the pins and the supply straps alone, and ECO A changes none of them, so the
LEF of both revisions is the same file (the two manifests give the same
SHA-256).

Each Liberty view of the lane is written from the routed lane and that
corner's parasitics, in an OpenROAD session of its own with one corner
loaded. The constraints are ``views.sdc``, which has the clock and the
functional mode (``scan_en`` at 0) and no driving cell. With several corners
loaded the fast view would get the slow clock-to-output and hide hold misses
at the top, and a driving cell on ``clk`` would be counted into every arc.

The Liberty views are abstracts. Flat timing of both levels' netlists with
their parasitics (``make check-flat-timing``) is the reference for paths
across the lane boundary.

Hand-off views
--------------

``make handoff`` copies the views of both revisions, with a manifest in every
folder:

.. code-block:: text

   build/handoff/
     A0/
       fft_lane/   fft_lane.gds  fft_lane.lef  fft_lane_{SS,TT,FF}.lib  fft_lane.v
                   fft_lane.{SS,TT,FF}.spef  views.sdc  manifest.tsv
       fft_top/    fft_top.gds  fft_top.v  fft_top.{SS,TT,FF}.spef
                   func.sdc  shift.sdc  common.sdc  manifest.tsv
     B0/
       fft_lane/   the same files as A0
       fft_top/    the same files as A0

``make handoff-a0`` and ``make handoff-b0`` copy one revision, and
``handoff-a0.gds`` or ``handoff-b0.gds`` (or ``.lef``, ``.lib``, ``.netlist``,
``.spef``, ``.sdc``) one kind of view of one revision. ``handoff.gds`` and the
like copy one kind for both. Each target but the SDC ones first brings the
final stages that it copies from up to date, ``fft_lane.final`` and
``fft_top.final`` for A0 and ``fft_lane_b0.final`` and ``fft_top_b0.final``
for B0. The B0 finals depend on the A0 ones, so from a clean checkout ``make
handoff`` builds both revisions.

.. list-table::
   :header-rows: 1

   * - file
     - made by in A0
     - made by in B0
     - contents
   * - ``fft_lane.gds``
     - ``fft_lane.gds``
     - ``fft_lane_b0.gds``
     - layout streamed from the lane's final DEF
   * - ``fft_top.gds``
     - ``fft_top.gds``
     - ``fft_top_b0.gds``
     - layout streamed from the top's final DEF, with the lane's stream merged in
   * - ``fft_lane.lef``
     - ``fft_lane.routed_views``
     - ``fft_lane_b0.routed_views``
     - abstract of the lane
   * - ``fft_lane_SS.lib``, ``fft_lane_TT.lib``, ``fft_lane_FF.lib``
     - ``fft_lane.routed_views``
     - ``fft_lane_b0.routed_views``
     - timing model of the lane's ports at each corner
   * - ``fft_lane.v``, ``fft_lane.SS.spef``, ``fft_lane.TT.spef``, ``fft_lane.FF.spef``
     - ``fft_lane.final``
     - ``fft_lane_b0.final``
     - netlist without fill, decap and tap cells, and its extracted parasitics,
       which the top reads with ``-path u_lane0`` to ``u_lane3``
   * - ``fft_top.v``, ``fft_top.SS.spef``, ``fft_top.TT.spef``, ``fft_top.FF.spef``
     - ``fft_top.final``
     - ``fft_top_b0.final``
     - the same for the top, whose netlist instantiates the lane as
       ``fft_lane``
   * - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - committed
     - committed
     - the top's constraints by mode, which both source ``common.sdc``
   * - ``views.sdc``
     - committed
     - committed
     - the constraints that the lane's Liberty views were written with

``manifest.tsv`` lists each file with its view, the make target that made it,
its SHA-256 and a note. The notes mark the TT and FF parasitics as copies of
the SS extraction, the top's GDS as holding the lane's stream, and the B0
constraints as the A0 files, because the ECOs change no constraint. A copy
fails if its source is missing, or if it is older than a file that it is
written from. A GDS must be newer than its DEF, and the top's also newer than
the lane's GDS. The lane's LEF and Liberty must be newer than the lane's final
database and that corner's parasitics. A view that fails is
also taken out of the folder and its manifest, so that no earlier copy stands
in for it.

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

Revision B0
-----------

B0 is not a new run of the flow. Each ECO is a script on the routed A0
database of its level, and its RTL change is a patch in ``eco/`` that make
applies to a copy of the frozen RTL (``make eco-rtl``). The B0 synthesis of
that copy (``fft_lane_b0.synth``, ``fft_top_b0.synth``) is the reference for
the equivalence check of each ECO's database.

.. list-table::
   :header-rows: 1

   * - level
     - change
     - script
     - runs on
     - make target
   * - ``fft_lane``
     - ECO A, butterfly rounding half to even (``eco/eco_a.patch``)
     - ``flow/fft_lane/eco_a.tcl``
     - ``build/fft_lane/final.odb``
     - ``fft_lane_b0.final``
   * - ``fft_top``
     - ECO B, CFAR noise estimate from the greater training sum
       (``eco/eco_b.patch``)
     - ``flow/fft_top/eco_b.tcl``
     - ``build/fft_top/final.odb`` with the B0 lane's views
     - ``fft_top_b0.final``

ECO A finds the 32 butterfly roundings in the A0 lane by their instance
paths, adds the correction cells of each beside it with every A0 cell
locked, and routes the changed nets again. ``fft_lane_b0.final`` then writes
the final database, the GDS, the LEF and the three Liberty views, as for A0.

ECO B first synthesizes the noise select alone (``eco/eco_b_logic.sv``,
``flow/fft_top/eco_b_synth.tcl``). The script puts that netlist between the
training-sum registers and the noise registers of the A0 top in place of the
A0 adder, removes the A0 cells that then drive nothing, buffers the noise
registers' inputs for hold where needed, and places and routes the new cells.
The top reads the B0 lane's LEF and Liberty, and its GDS merges the B0 lane's
stream.

Each level of B0 has its own sign-off configuration
(``signoff/fft_lane_b0.toml``, ``signoff/fft_top_b0.toml``) with the same
limits as A0 and a ``[frozen]`` table against the A0 database. Both levels
keep their pins, outline and clock tree, and the lane also keeps the place of
every A0 cell, the register files included. The configurations allow at
most 160 added cells in the lane, 314 in the top, and 1% of the cells moved
at each level. ECO A added 160 cells and ECO B 274, with 248 A0 cells of the
old noise adder removed, and neither moved an A0 cell (``runs/eco_b0.rst``).

In B0 the comparator that picks the greater training sum is covered by no
residue check, because a wrong comparison selects a value and a residue that
agree (``eco/README.rst``).

Revision C0
-----------

C0 is the next full-layer stepping, with B0's function and a smaller lane.
Its pins, their sides and order, the clocks, the resets, the power grid's
layers and the constraints are those of A0 and B0. The lane and the box are
smaller, so the notch is smaller too, while it stays at 30% of the box. The
requirements give the notch only as a share of the box, so the island's
outline follows the revision:

.. list-table::
   :header-rows: 1

   * - revision
     - bounding box (um)
     - notch x (um)
     - notch y (um)
     - share of the box
   * - A0 and B0
     - 413.42 x 299.97
     - 45.50 to 413.42
     - 198.72 to 299.97
     - 30.0%
   * - C0
     - 392.04 x 285.39
     - 45.50 to 392.04
     - 188.46 to 285.39
     - 30.0%

The C0 lane is 171.67 x 87.21 um. Its box is derived from the lane at C0's
RTL freeze and changes only if the lane's synthesized count does.

C0's views are written the same way as those of A0 and B0, by
``make handoff-c0`` into ``build/handoff/C0/`` with a manifest: the GDS of
both levels, the lane's LEF abstract (blocking M1 to M6, pins on M5), its
Liberty at SS, TT and FF (one corner a session), the netlists, the SPEF of
both levels and the SDC of both modes. C0 keeps A0's constraints files. Its
Liberty and SPEF at SS and FF rest on the register files' typical-only views
with the SDC's derates, and its power figures on the assumed register-file
power, so they are estimates in the same sense as A0's. Release 2.0
hands C0 over: its views are those that ``make signoff-c0`` writes from a
clean checkout of the release commit (README, section Releases and
revisions), and the release run's manifests, with the SHA-256 of each view,
are kept in ``runs/`` beside its record.

The bank-column supply of C0 was estimated at the floorplan with the banks
and the detection FIFO at 4 mW each and the chip's M8 straps every 40 um,
the first one within 20 um of the block's south edge
(``flow/scripts/top_bank_drop.py``). With the first M8 strap of a rail 25 to
40 um up, the estimate rises to about 3.2% on VDD and 3.6% on VSS, so the chip
must keep one M8 strap of each rail within 20 um of the south edge.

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

Known faults of the released revisions
--------------------------------------

Revisions A0, B0 and C0 carry three faults at the ports, which revision D0
mends. A chip that uses a released revision should work around them:

- Hold ``rst_n`` low over at least three rising edges of ``clk``. After a
  core reset of one or two cycles in traffic the lanes leave reset after the
  top has already taken their last words, and every later frame is misplaced
  in Doppler.
- Keep ``BF_WIDTH`` at 17. The top does not pass it to the lanes, so at 18 to
  20 the lanes compute at 17 and the powers are about 64 times too small at 20.
- After a ring reset, send no ``INJECT`` or ``FAULT_CLEAR`` in the first
  ``ring_clk`` cycle that node 0 serves (the third edge after the pin rises).
  Such a command is acknowledged but acts with the reset payload (lane 0 class
  0, or an empty clear mask). One cycle later it acts as written.
