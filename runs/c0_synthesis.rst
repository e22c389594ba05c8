Revision C0: the lane's size
============================

B0's lane synthesizes to 48,897 cells flat, against the requirements'
estimate of about 25,000. A hierarchical synthesis that keeps every module
(``make unit-sizes-b0``, 59,577 cells in all) puts most of the excess in four
units. C0 rebuilds those at their causes with B0's function, cycle for
cycle, and two more places where synthesis showed a cause (the flop delay
lines and the combining adders). Both syntheses read the same cells, the
same speed script and the same flop mapping as A0's flow. Each rebuilt unit is compared with its B0 module
in every cycle by ``make check-c0-units``.

The figures below are from ``make unit-sizes-b0``, ``make unit-sizes-c0``
and ``make fft_lane_c0.synth`` on the RTL frozen for C0 (the README names
its commit).

.. list-table::
   :header-rows: 1

   * - lane unit (hierarchical)
     - B0
     - C0
     - plan's C0 estimate
     - what C0 changed
   * - two W16 constant multipliers
     - 17,268
     - 12,309
     - 6,000
     - operands and their triples registered first, then two products per
       operand (cos or cos(pi/4), and sin or the unit) from digits of 1 and
       3, each added out at full width and selected into the product register
   * - twiddle multiplier
     - 13,338
     - 10,066
     - 8,000
     - coefficient recoded into nine radix-4 Booth digits in the ROM stage,
       nine rows a product instead of eighteen
   * - power stage
     - 5,021
     - 2,719
     - 3,000
     - column-reduced squarers (92 full and 13 half adders each), rows
       registered, one adder after the register
   * - input FIFO
     - 2,699
     - 1,945
     - 1,000
     - one-hot read and write pointers, the free entry written every cycle
   * - eight butterflies with their delays and checks
     - 19,794
     - 19,224
     - 15,000 with control
     - flop delay lines hold every other word inverted
   * - minus-j stages, input residues, lane control
     - 1,457
     - 1,457
     -
     -
   * - total
     - 59,577
     - 47,720
     -
     -

The combining adders behind all three multipliers (``rotation_output``) are
Sklansky prefix adders in C0, which is part of the multiplier figures above.

.. list-table::
   :header-rows: 1

   * - flat synthesis
     - B0
     - C0
   * - cells
     - 48,897
     - 41,220
   * - flops
     - 4,782
     - 4,454
   * - against the requirements' 25,000
     - +96%
     - +65%
   * - against the plan's C0 estimate of about 28,000
     -
     - +47%

Causes found
------------

W16 units. B0 kept six constant products per unit in carry-save form and
registered every slot's sum and carry (288 flops) before the final adders.
No exponent needs both constants of a pair at once, so C0 builds four
products a unit from a run-time choice of constant, each resolved at full
width before the existing product register, and registers the operands
instead. Cutting a product before the combining adder would change the
rounding (row C1 of the design review), so no product loses a bit. What is
left is mostly fixed: each unit's ``rotation_output`` (about 2,050 cells) and
four product checks (740) are 47% of it.

Twiddle multiplier. Eighteen Baugh-Wooley rows a product became nine Booth
rows. The ROM, the octant logic, the bypass of the exponents that are
multiples of 64, the adders, the roundings and the checks are as in B0.

Power stage. The plan named folded squares as the cure, but B0's squarer
already took each cross product once. The cost was the recursive carry-save
tree, which puts a full adder at all 34 positions of every group of three
rows even where only constant zeros meet (510 full adders where about 92 are
needed). The hierarchical count shows this most, because a kept module
boundary stops the zeros from being folded away.

Input FIFO. The depth stays at 12: flow control opens a lane's ready only
while the words held, those in flight and the advances not yet popped fit
12, and occupancy reaches 12 whenever advances stop. The binary read pointer
and its 12-to-1 multiplexer became one-hot pointers and an AND-OR.

Delay lines. The only flop that synthesis maps to has an inverted output
(``DFFHQNx1``, the flop with a scan twin), so every true-polarity copy in a
delay line cost one inverter. Storing every other word inverted removes them
(1,051 cells flat).

Attempts that were dropped: a power stage that resolves each square in one
stage (702 ps of logic against B0's worst 524 ps), a FIFO with a binary write
pointer (2,442 cells), the butterflies' adder registers stored inverted (490
cells more flat, since the kept rounding modules cannot absorb an inverter),
and Brent-Kung, Han-Carlson and ripple final adders in ``rotation_output``.

Verification at the freeze
--------------------------

These ran on the RTL of ``62bb8f8`` (the C0 copy from ``make c0-rtl``),
with the model as revision B0:

.. list-table::
   :header-rows: 1

   * - check
     - lane (``fft_lane_c0``)
     - top (``fft_top_c0``)
   * - ``signoff run --only lock,design,bench``
     - 3 groups pass, bench 13 of 13 items, range bin 1,024 cycles
     - 3 groups pass, bench 15 of 15 items
   * - coverage
     - lines 291 of 291, branches 105 of 105
     - lines 880 of 880, branches 303 of 303
   * - mutants
     - 30 of 30 (one more proved equivalent), control 20 of 20
     - 30 of 30, control 20 of 20
   * - ``make check-c0-units``
     - six units equal to B0 in every cycle
     -
   * - ``make check-x-c0``
     -
     - no unknown control output after reset
   * - ``make check-fault-reaction-c0``
     -
     - every class within 4 cycles against 6 (456 s in Icarus)
   * - ``make check-fault-path-c0`` on the synthesized netlists
     -
     - worst 4 register stages against 6

The first four-state run failed to compile: Icarus cannot index an array of
structs by a loop variable inside a constant function, which the squarer's
reduction plan did. The plan was rewritten as one packed vector before the
freeze. The synthesized netlist was the same byte for byte, and the unit
compare and the bench passed again.

What limits the lane
--------------------

The lane stays 65% above the requirements' estimate after these attempts.
It is listed in ``tb/pending`` and in the README. Most of what is left does
not depend on the rebuilt units:

* About 90 residue checkers, each a modulo-3 tree of its checked value with
  its compare register (107 cells at 19 bits and 185 at 35 bits in the
  hierarchical run).
* 4,454 flops, of which 722 hold the flop delay lines of BF4 to BF6.
* About 3,900 inverters behind flop outputs in the flat lane, because the
  only flop that mapping uses has an inverted output. Storing the butterfly
  and multiplier registers inverted would remove some of them, at the cost of
  RTL that no longer reads as the function.
* Every adder is mapped as a Kogge-Stone tree by the speed script. An area
  map would be smaller and slower; it was not tried, since the flow is A0's.

Not run: a flat synthesis at ``BF_WIDTH`` 18 to 20 (each can only be
larger), and any synthesis with another adder map or Vt mix.
