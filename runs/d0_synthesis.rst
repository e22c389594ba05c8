Revision D0: synthesis for area
===============================

D0 is C0's RTL (frozen at ``62bb8f8``) with a synthesis script of its own,
``flow/d0/synth.tcl``, for both levels. C0's lane synthesized to 41,220
cells and its top to 22,470, and C0's own record put most of the excess in
the flow: every adder mapped as a Kogge-Stone tree, ABC's speed script with
no delay target, and inverters next to the only flop that mapping uses
(``DFFHQNx1``, with QN alone). The script has one lever for each, and
``D0_LEVERS`` picks any subset of them so that each can be measured alone.
The figures below come from build folders of the flow of ``93e2956``, one
for each lever set, with ``make fft_lane_d0.cts D0_LEVERS=...`` and, for the
top, ``make fft_top_d0.cts D0_LEVERS=...`` on the views of a D0 lane's clock
tree. The rows of the polarity lever's first form ran on the script as it
was before that commit, with that form where the second now stands.
``flow/d0/lever_figures.py`` reads the figures from each folder.

Derivation of the delay target
------------------------------

A register-to-register path at SS has 943 ps less 28 ps of setup
uncertainty and about 37 ps of ``SDFHx1`` setup, with the late derate of
1.05 on everything that leads to D, and the path starts with about 60 ps of
clock-to-Q. That leaves ``(943 - 28 - 37) / 1.05 - 60 = 776`` ps of logic and
wire at placement.

The wire share comes from C0's placed lane. ``flow/d0/wire_share.tcl`` took
the 300 worst setup endpoints of C0's ``place.odb`` with placement
parasitics and timed the same start and end in C0's ``synth.v`` with no
wire. The placed arrival was 1.087 times the mapped one (median; mean
1.089, from 0.97 to 1.33), so the mapped logic of a cycle may take
``776 / 1.087 = 714`` ps.

ABC reads delay with its own load model (every output loaded with 3.9 fF,
inputs driven by ``BUFx2``). On C0's mapped lane it read 1,047.7 ps for the
main module, where OpenSTA reads 800 ps of logic on the worst path of the
same netlist (865.2 ps arrival less 65.7 ps of clock-to-Q, derates off).
ABC's figures are therefore 1.31 times OpenSTA's, and the target in ABC's
units is ``714 * 1.31 = 935`` ps (``abc_target`` in
``flow/fft_lane_d0/setup.tcl`` and ``flow/fft_top_d0/setup.tcl``).

Two kinds of cone do not have a whole cycle (review row D1):

* BF7 and BF8 add and round in one cycle, and the rounding is a module kept
  for ECO A, so ABC maps the adder and the rounding separately. In C0's
  mapped worst path (BF8, ``minus_j7_value[17]`` to a rounding check) the
  butterfly took 730 ps and the rounding 70 ps, 91% and 9%. The two
  butterflies are kept through mapping and get 850 ps, and their four
  rounding modules 85 ps, before everything but the roundings is flattened
  again.
* ``det_ready`` arrives 425 ps into the cycle and reaches the detection
  FIFO's queue registers. ``(943 - 425 - 28 - 37) / 1.05 = 431`` ps of logic
  and wire remain, which is 397 ps mapped and 520 ps in ABC's units, so the
  FIFO is mapped against 520 ps.

Every other cone starts and ends at a register: the lane's inputs and
outputs, and the top's cube and fault ports, meet port registers.

The levers
----------

Adder map. Without ``lcu_kogge_stone.v`` the carry logic takes Yosys's
default Brent-Kung map. ``kogge_stone_adders`` in the setup files names the
adders that keep Kogge-Stone, by flattened cell name, and is empty: in every
lever set the worst placed paths run from the W16 multipliers' operand
registers into their product checks, or through the twiddle multiplier's
partial sums, and no butterfly or combining adder is among them.

Delay target. The speed script restructures every cone five times for depth
(``&syn2``, ``&if -g``, ``&synch2``) and then maps it again with ``map``.
D0's ``flow/d0/abc_target.script`` computes structural choices once
(``&dch``), maps against the target with ``&nf -D``, buffers, and sizes
with ``upsize -D`` and ``dnsize -D``. Three other forms were tried first
and dropped:

* the speed script with the target added to ``&nf``, ``map``, ``upsize``
  and ``dnsize``: 45,263 cells. ``map -D`` works on the delays of the
  library that ABC derives for ``map``, and mapped the main module to 1,686
  ps by ABC's own timing before sizing;
* the stock area script (``strash; dch; map``) with the target: 49,473
  cells;
* the speed script's restructuring with ``&nf -D`` and no second ``map``:
  41,419 cells, as many as C0.

So the cells came from the restructuring, not from the missing target.

Flop polarity. ``DFFHQNx1`` has QN alone, and Yosys's flop mapping puts an
inverter behind QN, which ABC absorbs into the driven gates where it can.
C0's synthesized lane has 4,287 inverters. 1,840 of them take a flop's
output, but only 79 flops drive a single inverter and nothing else: most
flop outputs feed gates in both polarities. The first form of the lever
moved every flop's inversion to D (the flop stores the inverted value, so
QN carries the register's own value): 42,062 cells, because 1,087
inverters then stood in front of D, 875 of them behind a kept rounding
module's output or a register file's read data, which ABC maps apart and
cannot absorb. The second form moves the inversion to D only where the
module's own logic drives D (3,441 of the lane's 4,454 flops), and the other
flops keep the inverter behind QN. No RTL changed in either.

Both forms fail sign-off's proof against the RTL, and D0 is built without
the lever. The proof pairs each register of the netlist with the RTL's by
name and compares next states from matching start values. A register
stored inverted has the inverted next state, so on the lane with the
second form ``signoff run --only rtl`` found 3,619 of 4,025 registers and
all 46 outputs different, while the same lane without the lever passed all
6 items in 153 s. D0 therefore keeps C0's flop mapping, in which ABC
absorbs the inverter behind QN into the driven gates wherever they do not
need both polarities. ``D0_LEVERS`` can still name ``polarity`` for a
measurement.

Results, lane
-------------

Cells and Liberty cell area (without the register files) at synthesis and
after the clock tree and hold repair, setup at SS after placement with
ideal clocks, and setup at SS and hold at FF after the clock tree, all with
scan flops, clock gates, 5% OCV and the uncertainties in. Hold buffers are
those that repair added after the clock tree.

.. list-table::
   :header-rows: 1

   * - levers
     - synthesis cells
     - synthesis um2
     - placed setup SS, ps
     - cells after the tree
     - um2 after the tree
     - hold buffers
     - setup SS, ps
     - hold FF, ps
   * - none (C0, release 2.0 run)
     - 41,220
     - 5,228.8
     - -0.4
     - 42,906
     - 5,752.5
     - 1,460
     - +0.1
     - +9.9
   * - adder
     - 41,289
     - 5,220.8
     - +2.4
     - 42,631
     - 5,716.7
     - 1,454
     - -0.4
     - +9.5
   * - target
     - 36,523
     - 4,821.0
     - +79.0
     - 38,410
     - 5,344.7
     - 1,876
     - +3.1
     - +7.3
   * - polarity, first form
     - 42,062
     - 5,272.0
     - -2.5
     - 44,137
     - 5,822.3
     - 1,566
     - 0.0
     - +10.0
   * - polarity, second form
     - 40,914
     - 5,190.1
     - +11.6
     - 42,095
     - 5,672.0
     - 63
     - +0.8
     - -67.9
   * - adder and target (D0)
     - 34,713
     - 4,652.9
     - +3.4
     - 36,560
     - 5,173.4
     - 1,739
     - +1.5
     - +7.9
   * - adder, target and polarity, first form
     - 34,639
     - 4,642.0
     - +57.5
     - 36,501
     - 5,161.8
     - 1,798
     - +13.6
     - +9.7
   * - adder, target and polarity
     - 33,807
     - 4,598.9
     - +43.1
     - 35,626
     - 5,114.9
     - 1,673
     - +16.4
     - +8.6

The C0 row is the release run's lane, built by the same scripts with C0's
synthesis. ``D0_LEVERS=`` (no lever) on the D0 script gives C0's
netlist again, 41,220 cells and 5,228.796 um2.

What the table shows:

* The adder map alone changes nothing, because the speed script rebuilds
  the carry logic whichever prefix tree it starts from. Under the target
  script, which keeps the structure it is given, Brent-Kung takes 1,810
  cells off (36,523 to 34,713).
* The target script takes 4,697 cells (11%) off on its own, and placed
  setup improves, since the smaller netlist places tighter: the speed
  script's restructuring duplicated logic without shortening the paths
  that limit the lane.
* The polarity lever's second form would take 906 cells and 54 um2 more
  off on top of the other two, with inverters falling from 3,770 to 3,314,
  but it fails the proof against the RTL (above).
* Every lever set leaves the lane's setup after the tree above zero but
  one, the adder alone (-0.4 ps, as C0's lane placed). The worst placed
  paths of every set start at the W16 multipliers' operand registers.

D0's lane is the adder and target row: 34,713 cells at synthesis (16% fewer
than C0) and 4,652.9 um2 (11% less). ``make d0-inverters`` counts the
inverters beside its flops: 3,770 in all against C0's 4,287, of which
1,995 take a flop's output (1,840 in C0) and 152 drive a D (171). The plan
expected about 3,000 of those behind flop outputs to go. They stay because
the gates behind most flops use both polarities, whichever the flop gives.

Row D3 asked whether flop-to-flop hops that lose their only cell would cost
more in hold buffers than the inverters saved. D0 keeps C0's flop mapping,
so no hop loses its cell. Hold repair after the tree added 1,739 buffers to
D0's lane against 1,460 in C0, and hold at FF is +7.9 ps. The extra
buffers come with the target lever's smaller, faster netlist (1,876 with the
target alone), and the polarity lever's second form needed fewer of them
(1,673), so the row's concern did not show in either form.

The polarity lever's second form alone left the hold of the 32x46 register
file's address pins at -67.9 ps at FF: repair added 63 buffers and stopped
(RSZ-0064), while setup on the same pins was at its margin. That lane is not
D0's, and D0's lane repairs the same pins, so it was not pursued.

Results, top
------------

The top's levers were measured the same way, each from synthesis to the
clock tree, on the views of a D0 lane's clock tree. The rows other than D0's
ran on the lane of the adder, target and polarity set (core 160.92 x 80.46
um), and D0's row on D0's lane (160.76 x 80.73 um), so the top's outlines
differ by about 0.3 um. Synthesis area is the Liberty area of the top's own
cells. The last column is the worst port register's clock arrival against
their mean at SS after the tree (section The top's port registers, in
``runs/d0_placement.rst``).

.. list-table::
   :header-rows: 1

   * - levers
     - synthesis cells
     - synthesis um2
     - placed setup SS, ps
     - cells after the tree
     - um2 after the tree
     - hold buffers
     - setup SS, ps
     - hold FF, ps
     - port registers, ps
   * - none (C0, release 2.0 run)
     - 22,470
     - 2,998.5
     - -7.3
     - 27,060
     - 3,745.1
     - 3,427
     - -1.6
     - +7.8
     -
   * - none
     - 22,470
     - 2,998.5
     - +10.7
     - 27,091
     - 3,744.5
     - 3,409
     - +1.0
     - +8.9
     - +56.1
   * - adder
     - 21,955
     - 2,945.1
     - -97.2
     - 26,809
     - 3,710.6
     - 3,563
     - -0.2
     - +9.3
     - +31.2
   * - target
     - 20,144
     - 2,839.6
     - +7.7
     - 24,813
     - 3,582.0
     - 3,417
     - +1.8
     - +8.4
     - +25.6
   * - polarity, second form
     - 22,075
     - 2,976.2
     - -14.5
     - 26,208
     - 3,681.2
     - 3,069
     - +0.8
     - +8.2
     - +24.9
   * - adder and target (D0)
     - 18,426
     - 2,677.7
     - -7.4
     - 22,732
     - 3,398.8
     - 3,042
     - +2.9
     - +6.7
     - +26.7
   * - adder, target and polarity
     - 18,242
     - 2,651.8
     - +13.3
     - 22,881
     - 3,389.8
     - 3,408
     - +2.5
     - +6.3
     - -16.2

The top gains more from the adder map than the lane does, because its adders
(the power sum, the integration's read-modify-write and the CFAR sums) are
wide and many of them are not in the speed script's critical cones: 18,426
cells at synthesis against C0's 22,470 (18% fewer), and 22,732 after the
tree against 27,060. The adder map alone placed the power sum's residue
check across the channel at -97.2 ps (``u_power_sum.u_check_pair_low``,
C0's worst placed path too, at -16.7 ps in C0's record). Repair after the
tree brought it to -0.2 ps, and with the target lever as well the top placed
at -7.4 ps, within the 47 ps of the gate. The detection FIFO, mapped
against its 520 ps share, is not among the worst placed paths of any set.
After D0's global route its queue registers behind ``det_ready`` are the
top's worst setup endpoints, at +0.16 ps.

The polarity lever was not run through the proof at the top. Its registers
are stored inverted in the same way as in the lane, so the proof would
pair them the same way, and it is left out at both levels.


Netlist freeze
--------------

D0's netlists are frozen at ``167a48d`` with the adder map and the delay
target at both levels: the lane at 34,713 cells and 4,652.9 um2, the top at
18,426 cells. Both pass ``signoff run --only lock,design,bench,rtl`` and
the fault-path count (``runs/d0_placement.rst``, section Netlist freeze).
The lane stays 39% above the requirements' estimate of about 25,000 cells
after three attempts (A0's synthesis, C0's unit rebuilds and D0's
synthesis), and ``tb/pending`` lists it with this figure. The plan's size
for D0 is this count.

Not run: a synthesis at another ``BF_WIDTH``, any synthesis that frees the
library's ``xp`` cells (``*xp*`` and ``*x1p*`` stay out of mapping, as in
A0 and C0, although many of the smallest inverting gates are among them),
and the delay target at other values than the derived one.
