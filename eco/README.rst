Revision B0
===========

Revision B0 is the A0 design with two functional ECOs taken after netlist
freeze. The RTL under ``rtl/`` stays frozen, and the RTL change of each ECO is
a patch in this folder that make applies to a copy.

.. list-table::
   :header-rows: 1

   * - patch
     - level
     - change
   * - ``eco_a.patch``
     - ``fft_lane``
     - ``round_half`` gets the parameter ``TIES_TO_EVEN``, and the 32
       butterfly roundings set it
   * - ``eco_b.patch``
     - ``fft_top``
     - the noise register of ``cfar_threshold`` takes the greater of the
       leading and trailing sums, with that sum's residue

``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl_b0``, applies both patches
without fuzz, so that any change under them stops the build, and rewrites each
level's ``files.f`` in the copy to name the copy. ``make fft_lane_b0.synth``
and ``make fft_top_b0.synth`` run the flow's synthesis on it into
``build/eco/fft_lane_b0`` and ``build/eco/fft_top_b0``. The block setups name
their RTL lists under ``rtl/``, so these two run in ``build/eco/tree_b0``, a
tree whose ``rtl/`` is the patched copy and whose ``flow/`` is the project's
own. The top is synthesized against the A0 lane views, because ECO A changes
no lane pin.

The testbench runs on the B0 RTL with ``+revision=B0`` and has a directed case
for each ECO (``tb/README.rst``).

ECO A
-----

Each butterfly halves its ``W + 1``-bit sum or difference ``s``. A0 rounds
half up with the increment ``s[0]``. In B0 a tie is incremented only when the
kept part is odd, so the increment becomes ``s[0] & s[1]``. For example
``s = 5`` gives 2 and ``s = 7`` gives 4, where A0 gives 3 and 4. The
prediction ``r(q) = 2 (r(s) - s[0]) + increment (mod 3)`` keeps the split of
"Implementation of a modular-arithmetic reverse converter combined with
rounding for DSP tasks", section III, and only its increment term changes, so
it stays exact. The 32 roundings are the sum and difference of both parts in
each of the eight stages. The six roundings after the rotations keep half up.
For a longer shift the parameter also looks at the bits below the half bit,
and for the butterfly's one-bit shift there are none.

ECO B
-----

A0 compares ``16 x[k]`` with ``ALPHA * (lead + trail)``, and B0 with
``ALPHA * max(lead, trail)``. The noise register loads the leading sum when it
is at least the trailing one, and the trailing sum otherwise, and
``noise_res`` takes the residue of the same sum. The noise check then still
catches a wrong sum or a wrong residue on either side. A wrong comparison,
however, selects a value and residue that agree, so no residue check covers
the comparator. The register keeps its width, and its top bit is now always
zero, so synthesis drops that flop and the product bits above it.

Synthesis
---------

Cell counts from the flow's synthesis at SS, A0 from ``make fft_lane.synth``
and ``make fft_top.synth`` on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - netlist
     - A0
     - B0
     - change
   * - ``fft_lane``
     - 48,493
     - 48,897
     - +404
   * - the 32 butterfly roundings
     - 1,568
     - 1,504
     - -64
   * - the six rotation roundings
     - 804
     - 804
     - 0
   * - the rest of the lane, flattened
     - 46,121
     - 46,589
     - +468
   * - ``fft_top``
     - 22,189
     - 22,470
     - +281
   * - flops, lane and top
     - 4,782 and 4,579
     - 4,782 and 4,574
     - 0 and -5

Each butterfly rounding loses two cells. The rest of the lane has the same RTL
in both revisions and reaches ABC with the same 60,918 gates, yet ABC maps it
to 468 more cells (977 instead of 1,113 ps by its own delay estimate). Most
likely the generated names, and with them the order in which ABC sees the
netlist, shift with the roundings' extra gate, because a variant that only
adds the parameter, unset, maps to exactly the A0 netlist. The top is
flattened whole, so its count carries the same kind of remapping. The
whole-level differences are therefore no measure of the ECOs, and the size of
a physical ECO is better judged on the A0 netlists.

Physical ECO A
--------------

``make fft_lane_b0.final`` takes the A0 lane's final database and runs
``flow/fft_lane/eco_a.tcl`` on it. Synthesis folded the increment into the
low residue bits, so the A0 netlist has no net that carries the increment
alone, and replacing ``s[0]`` there by ``s[0] & s[1]`` would give a wrong
residue when ``s[0] = 1`` and ``s[1] = 0``. That case, a tie whose kept part
is even, is also the only one in which A0 and B0 differ: A0 sets result bit 0
with no carry, and B0 does not. The script therefore corrects the A0 result
there. In each rounding a NAND2 detects the tie, an AND2 clears result bit 0,
and a NOR2 and two AO32 subtract one from the residue (mod 3). That is 160
cells for the 32 roundings, against the requirements' estimate of about 120,
and a search over the usable cells found no four-cell version. The script
finds each rounding by its instance path, checks that there are exactly 32
and that each has the expected structure, places the new cells with every
other cell locked, and routes the 128 changed nets again.

On the previous A0 lane (before the one-row register-file vias) the ECO
added 160 cells, moved none and added no flop, routed to 0 markers, and
kept setup at +19.1 ps and hold at +25.0 ps at SS and +6.0 ps at FF. Sign-off
``frozen``, ``equiv`` (all 4,785 registers equal to the B0 synthesis),
``rtl``, ``routing``, ``slack``, ``drc`` and ``lvs`` passed there; the A0
netlist against the same B0 synthesis fails ``equiv`` on exactly 96
registers. On the final A0 lane (signed off at ``85f45aa``) it found the same
32 roundings, added the same 160 cells, moved none and routed to 0 markers in
42 minutes at four threads, and the B0 lane reads SIGNOFF PASS
(``runs/eco_b0.rst``).

Physical ECO B
--------------

``make fft_top_b0.final`` takes the A0 top's final database and the B0 lane's
views. No tool computes a functional patch, so ``eco/eco_b_logic.sv`` states
the new noise select alone, between the training-sum registers and the noise
registers, and ``flow/fft_top/eco_b_synth.tcl`` maps it with the flow's
synthesis settings. ``flow/fft_top/eco_b.tcl`` then finds the 88 source
registers and the 45 noise registers by name, checks that the A0 noise
register's fan-in cone starts on exactly those sources, connects the mapped
patch in the cone's place and removes the A0 cells that drive nothing
afterwards. Each patch input is taken from the net of its source that fed
most of the A0 adder, behind an existing buffer where there is one, so that
the QN nets that also feed the window's running sums keep their loads. New
cells are placed at the centre of their nets with every A0 cell locked, and
the changed nets and the scan enable nets are routed again.

On the final A0 top (``a607ef8``) the patch is 274 cells, and 248 cells of
the A0 adder go, so the top gains 26 cells net. Against the requirements'
estimate of about 100 gates the patch is large, because the select is a
42-bit comparator and a 42-bit multiplexer, with a two-bit one for the
residue, at the full width of the training sums. It adds no flop.
The ECO routed to 0 markers in 25 minutes, needed no hold buffer, and the
B0 top reads SIGNOFF PASS (``runs/eco_b0.rst``).
