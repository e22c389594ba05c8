Norbergite-FFT specification
=============================

Norbergite-FFT is one of the two Doppler datapaths of a 4D imaging-radar
processor. Four lanes each take one virtual channel's 256 chirps per range
bin, transform them with a 256-point radix-2\ :sup:`4` single-path
delay-feedback (SDF) FFT and square the result. The top level adds the four
lanes, integrates power over four passes (16 channels) in ping-pong buffers,
runs cell-averaging CFAR along Doppler on the finished buffer, and queues the
detections behind a 64-bit valid/ready port. Every arithmetic result and
memory word carries a modulo-3 residue, and any mismatch sets a bit of the
8-bit fault code within 6 core cycles.

The block is built in ASAP7 for 1.06 GHz (943 ps) at the slow corner (SS,
0.63 V, 100 C). The port and register view is in the interface document, and
the faults that the plan's review found are in the design review document.

Levels and revisions
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - own cells, plan's estimate
     - own cells at synthesis, A0
     - own cells at synthesis, C0
     - flops, A0 and C0
     - routing layers
   * - ``fft_lane``
     - ``u_lane0`` to ``u_lane3`` in ``fft_top``
     - 25,000
     - 48,493
     - 41,220
     - 4,782 and 4,454
     - M1 to M6
   * - ``fft_top``
     - the block
     - 12,000
     - 22,189
     - 22,470
     - 4,579 and 4,574
     - M1 to M7

The synthesized counts are well above the plan's estimates. The lane has
exact full-width products and about 90 residue checkers, and the top has
4,579 scan flops, of which 438 are the lane, capture and power-sum registers
in the channel. At placement the top's own cells fill 28% of the
short leg's rows and 10% of the channel's. Revision C0 rebuilds six lane
units and brings the lane down by 16%, which still leaves it 65% above the
estimate (section Revision C0). The C0 top is B0's top RTL, whose ECO B adds
281 cells to A0's.

``fft_lane`` is hardened once and placed four times. Revision A0 is the base
design. Revision B0 adds ECO A in the lane and ECO B in the top, each scripted
on the A0 routed database. Revision C0 is a full-layer stepping with B0's
function, a smaller lane and outlines of its own.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock (port)
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 0.943 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Uncertainty is 28 ps for setup and 8 ps for
hold in both modes. Mode ``func`` holds ``scan_en`` at 0 and mode ``shift``
holds it at 1. A scan chain never mixes the two clocks.

Each domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``. The top
synchronizes each one with a two-stage synchronizer. Every other register uses
a synchronous reset, because the ASAP7 scan flops have no asynchronous reset.
The lanes receive the synchronized core reset through one register in channel
0-1, so all four leave reset in the same cycle.

Number format and residues
--------------------------

The internal width ``W`` is the parameter ``BF_WIDTH``, which may be set
from 17 to 20. It is 17 in this design. The plan was 18, but the first
synthesis gave 51,923 cells per lane at 18 and 48,493 at 17, both far above
the estimate of 25,000, so we took the width that comes nearest to it. All values are two's complement.

A residue is the value modulo 3 of the signed number, in the range 0 to 2
(Python's ``x % 3``). For example, -1 has residue 2 and -2 has residue 1.
A residue is carried as two bits, and the code 3 is always a mismatch.
Because 2 is congruent to -1 modulo 3, the residue of ``x * 2**t`` is
``r(x) * (-1)**t``, which is what every scaling and rounding below uses.

A 16-bit input sample ``x`` enters the lane as ``x * 2**(W-17)``, so one
guard bit sits above it. Its magnitude is then at most ``2**(W-2)``, and the
complex magnitude at most ``sqrt(2) * 2**(W-2)``. Butterflies with scaling
never increase the largest magnitude and rotations keep it, so no component
exceeds ``2**(W-1)`` anywhere in the pipeline, and no adder, rounding or
product can wrap. ``W = 16`` would overflow at full scale (BF1 difference of
+32767 and -32768), which is why the range starts at 17.

Rounding
~~~~~~~~

Every rounding drops ``t`` low bits of a value ``v`` and adds the first
dropped bit (round-half-up)::

    q = (v >> t) + v[t-1]             # arithmetic shift

The residue prediction splits ``v`` into ``(v >> t) * 2**t + low``, where
``low`` is the unsigned value of the dropped bits. This is the split of the
reference "Implementation of a modular-arithmetic reverse converter combined
with rounding for DSP tasks", section III. So::

    r(q) = (-1)**t * (r(v) - r(low)) + v[t-1]     (mod 3)

The butterfly halves (``t = 1``), which gives
``r(q) = 2 * (r(v) - v[0]) + v[0]``. The rotations drop ``t = W - 1`` bits.

With ECO A the butterfly rounds half to even: the increment ``v[0]`` becomes
``v[0] & v[1]`` in the result and in the prediction. Each rounding is a module
of its own (``round_half``) that synthesis keeps, so that the ECO touches only
the increment.

Lane datapath
-------------

Each lane is a 256-point radix-2\ :sup:`4` SDF pipeline of eight radix-2
butterfly stages. Stage ``s`` (``BF1`` to ``BF8``) has a delay of
``D = 2**(8-s)``. All stages work on the same frame of 256 samples, and each
stage's output stream is again a frame in which every word has a position
``p`` from 0 to 255 (bits ``p7`` down to ``p0``).

Butterfly stage
~~~~~~~~~~~~~~~

Within each block of ``2D`` input words ``x[0..2D-1]`` of a frame, the stage
outputs, for ``m`` from 0 to ``D-1``::

    y[m]     = round_half(x[m] + x[m+D])
    y[m + D] = round_half(x[m] - x[m+D])

each component separately. The sum and difference are ``W+1`` bits wide and
the result ``W`` bits. In hardware the first ``D`` words of each block go into
the feedback delay, the sum leaves as the second half arrives, and the
difference goes back into the delay and leaves ``D`` advances later.

Rotations between stages
~~~~~~~~~~~~~~~~~~~~~~~~

The output of each stage is multiplied by a factor that depends on its
position ``p``:

.. list-table::
   :header-rows: 1

   * - after
     - factor
     - unit
   * - BF1
     - ``-j`` when ``p7 & p6``
     - swap and negate
   * - BF2
     - ``W16**e``, ``e = (p7 + 2*p6) * (2*p5 + p4)``
     - W16 constant multiplier
   * - BF3
     - ``-j`` when ``p5 & p4``
     - swap and negate
   * - BF4
     - ``W256**e``, ``e = p[3:0] * bitrev4(p[7:4])``
     - twiddle multiplier
   * - BF5
     - ``-j`` when ``p3 & p2``
     - swap and negate
   * - BF6
     - ``W16**e``, ``e = (p3 + 2*p2) * (2*p1 + p0)``
     - W16 constant multiplier
   * - BF7
     - ``-j`` when ``p1 & p0``
     - swap and negate
   * - BF8
     - none
     -

Here ``WN = exp(-2j*pi/N)``. Multiplying ``(a, b)`` by ``-j`` gives
``(b, -a)``, with residues ``(r(b), -r(a))``. After BF8 the word at position
``p`` is bin ``k = bitrev8(p)`` of the DFT of the frame, divided by 256 apart
from rounding.

The derivation is the usual one for radix-2\ :sup:`k`: the radix-2 twiddle
after each stage is split so that the factor of a stage moves past the next
butterflies, which combine words that share it. The 256-point transform is
two 16-point transforms (BF1 to BF4 over the chirp index's high nibble, BF5
to BF8 over the low one) with ``W256**(n2*k1)`` between them.

Multipliers
~~~~~~~~~~~

Both kinds of multiplier compute, for a factor ``W256**e`` with quantized
coefficients ``c`` and ``s`` (``W`` bits, ``W-1`` fractional bits)::

    v_re = a*c + b*s                  # 2W+1 bits, exact
    v_im = b*c - a*s
    re   = round(v_re, t = W-1)
    im   = round(v_im, t = W-1)

The coefficients come from one table of 33 entries for angles
``2*pi*i/256``, ``i`` from 0 to 32 (0 to pi/4)::

    C[i] = min(floor(cos(2*pi*i/256) * 2**(W-1) + 0.5), 2**(W-1) - 1)
    S[i] = floor(sin(2*pi*i/256) * 2**(W-1) + 0.5)

With octant ``o = e >> 5`` and offset ``f = e & 31``, and ``g = 32 - f``:

.. list-table::
   :header-rows: 1

   * - ``o``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``c``
     - ``C[f]``
     - ``S[g]``
     - ``-S[f]``
     - ``-C[g]``
     - ``-C[f]``
     - ``-S[g]``
     - ``S[f]``
     - ``C[g]``
   * - ``s``
     - ``S[f]``
     - ``C[g]``
     - ``C[f]``
     - ``S[g]``
     - ``-S[f]``
     - ``-C[g]``
     - ``-C[f]``
     - ``-S[g]``

A coefficient of 1.0 does not fit ``W`` signed bits. Exponents that are
multiples of 64 therefore bypass the multiplier, exactly and without
rounding: 0 gives ``(a, b)``, 64 gives ``(b, -a)``, 128 gives ``(-a, -b)`` and
192 gives ``(-b, a)``. Entry 0 of the table is never used by a product.

The twiddle multiplier after BF4 reads ``C`` and ``S`` from a synthesized ROM
that holds each word with its residue, forms the four products in carry-save
form with one final adder each, combines them in two ``2W+1``-bit adders and
rounds. The W16 constant multipliers use ``W256**(16*e)``, which gives the
constants ``C[16], S[16]`` (e = 1), ``C[32], S[32]`` (e = 2), ``S[16], C[16]``
(e = 3), ``-C[32], S[32]`` (e = 6) and ``-C[16], -S[16]`` (e = 9), as
shift-and-add products. Exponents 0 and 4 bypass them as a swap and
negation. The predicted residue of each product is ``r(a) * r(c)``.

Power stage
~~~~~~~~~~~

The lane output is ``re**2 + im**2`` of the BF8 output, unsigned and ``2W``
bits wide (``pwr_data``), with its residue (``pwr_res``).

Feedback memories
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - delay
     - storage
   * - BF1
     - 128
     - ``fakeregfile_128x64``
   * - BF2
     - 64
     - ``fakeregfile_64x64``
   * - BF3
     - 32
     - ``fakeregfile_32x46``
   * - BF4 to BF8
     - 16, 8, 4, 2, 1
     - flops

A memory word is one complex value with both residues,
``{re, r(re), im, r(im)}``, which is ``2W + 4`` bits (38 at ``W = 17``, 44 at
the largest ``W``, so it fits all three memories). A stage with ``p``
pipeline registers inside its feedback loop keeps ``D - p`` words in its
memory. The read address leads the write address by one, so no word is read
in the cycle in which it is written. BF1 to BF3 register the macro's read
data before any logic, and that register is the checked result of the memory
check. Stages with ``D <= 2`` keep the butterfly and its rounding in one
cycle.

Advance and stalls
~~~~~~~~~~~~~~~~~~

All four lanes advance in lockstep on ``fc_adv`` from the top. Each advance
moves every stage by one word. With ``fc_zero`` also high, the lane enters a
zero word (residue 0) that belongs to a dummy frame, in place of the next
word of its input FIFO. The lane registers ``fc_adv``, and clock gates enable
the datapath registers and memory ports with the registered advance OR the
lane's reset, so a synchronous reset always reaches them.

The input FIFO, the counters, the valid flags, the checkers from the compare
onwards, ``flt_class`` and ``pwr_valid`` stay on the free-running clock.
``pwr_valid`` is a one-cycle strobe, so a stall never repeats a word. Memory
write enables are low during reset.

After a reset every feedback memory holds stale data. One advance counter
masks the checks and outputs of stage ``s`` until its input has been valid
for its own delay, which is after 128, 192, 224, 240, 248, 252, 254 and 255
advances for BF1 to BF8. An output frame is valid when its input frame was
made of real words. Dummy frames give no ``pwr_valid``.

Top datapath
------------

Flow control
~~~~~~~~~~~~

Each cube port has a port register beside its west pins, in the channel of
its lane, and a registered ``cube{k}_ready``. The top counts the transfers at
each port register and the non-dummy advances that it has issued, so it knows
the occupancy of each 12-entry lane FIFO exactly. ``cube{k}_ready`` is high
only when the FIFO has room for every word that can still arrive, and
``fc_adv`` is issued when every lane's FIFO holds a word. The FIFO depth
covers the round trip of port register, lane input register, FIFO and the
registered ready, so a steady stream runs at one sample a cycle and a range
bin takes 1,024 cycles.

At a range-bin boundary on the input side, ``fc_adv`` also waits until CFAR
has finished with the bank that the next range bin will fill.

``cube{k}_last`` marks the last sample of a cube. The last word of a frame
leaves the lanes 288 advances after the frame's last input word, so the last
range bin of a cube needs up to two more frames of advances. At each frame
boundary after that range bin, the top issues a dummy frame (256 advances
with ``fc_zero``) only if some lane FIFO is empty. When all four hold a word,
the next cube starts at once and its first frames carry the old range bin
out. At most two dummy frames follow a cube, so a cube followed by idle input
still completes, and cubes sent back to back see no dummy frame at all. For
example, if the next cube's samples arrive during the first dummy frame, the
next cube enters at the end of that frame and the second dummy frame is not
issued. If the samples wait but the bank for the new range bin is still in
use by CFAR, the top holds ``fc_adv`` low as at any range-bin boundary.

Lane capture, power sum and integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal between a lane and the top's logic passes exactly one register
in the channel, the same for all four lanes, so the lanes stay aligned bin
for bin. The top registers each lane's ``pwr_*`` and checks its residue,
then adds the four powers (``2W + 2`` bits). The four lanes raise
``pwr_valid`` together.

A range bin is four frames from each lane (passes 0 to 3, 16 channels in
all). Word ``p`` of a pass goes to bin ``k = bitrev8(p)`` of the filling
bank. Pass 0 writes the sum, and passes 1 to 3 read the bank word, register
it, add the new sum and write it back. The integrated power is ``2W + 4``
bits wide and is stored with its residue.

Each bank is two ``fakeregfile_128x64`` macros, bins 0 to 127 and 128 to
255. One bank fills while CFAR reads the other, and they swap after pass 3
once CFAR is done. The range index, counted within a cube from 0 and
restarted after ``cube{k}_last``, is stored with the bank at pass 0.

CFAR
~~~~

CFAR starts after the last write of pass 3 to a bank, and reads the bank in
natural order with circular wrap. With guard ``G`` (0 to 3) and training
``T`` (4, 8 or 16) cells on each side, and ``x`` the integrated power::

    lead[k]  = sum(x[(k - i) % 256] for i in G+1 .. G+T)
    trail[k] = sum(x[(k + i) % 256] for i in G+1 .. G+T)
    detect   = 16 * x[k] > alpha * (lead[k] + trail[k])

``alpha`` is an unsigned 8-bit scale with 4 fractional bits. Detections are
queued in increasing ``k``. The lead and trail sums are running sums in
registers of their own, with residues, and the sum and the threshold product
are checked too. With ECO B the noise estimate becomes
``max(lead[k], trail[k])``, with the residue of the chosen sum.

A pass uses the ``G``, ``T`` and ``alpha`` that were active when its range bin
took its first advance, and they never change during the pass. A commit
therefore first affects the first range bin that starts after the core has
copied it. This holds even when CFAR of an earlier range bin is stalled by
``det_ready`` at the boundary where the new values become active.

A detection is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:54
     - range index within the cube
   * - 53:46
     - Doppler bin ``k``
   * - 45:2
     - integrated power ``x[k]``, zero-extended
   * - 1:0
     - residue of bits 63:2 read as an unsigned number

The detection FIFO is a ``fakeregfile_64x64``. CFAR stalls while it is full.

Checking and the fault path
---------------------------

Every adder, multiplier, rounding, memory word and CFAR sum has a predicted
residue that is compared with the residue of its registered result. The
eight classes are the bits of ``fault_code``:

.. list-table::
   :header-rows: 1

   * - bit
     - class
     - checkers
   * - 0
     - interface words
     - lane input components, lane output words at the top's capture
   * - 1
     - lane adders
     - butterfly sums and differences, twiddle combining adders, power adder
   * - 2
     - roundings
     - butterfly, twiddle and W16 roundings
   * - 3
     - lane multipliers
     - twiddle products, W16 constant products, power squares
   * - 4
     - lane memory words
     - BF1 to BF3 read data
   * - 5
     - top adders
     - power sum, integration adder
   * - 6
     - top memory words
     - bank read data, detection FIFO read data
   * - 7
     - CFAR
     - lead and trail sums, their sum, threshold product

The path from a checked result to ``fault_code`` has a fixed number of
registers on the free-running clock:

.. list-table::
   :header-rows: 1

   * - cycle after the result register loads
     - lane checker
     - top checker
   * - 0
     - result and predicted residue registered
     - same
   * - 1
     - residue of the result compared, mismatch registered
     - same
   * - 2
     - class OR, lane port register ``flt_class``
     - class OR
   * - 3
     - register in the channel
     - sticky flag, which is the ``fault_code`` port register
   * - 4
     - sticky flag, which is the ``fault_code`` port register
     - margin
   * - 5, 6
     - margin
     - margin

The check ``make check-fault-path`` counts these stages in the synthesized
netlists of both levels and fails above 6.

Every checker, in the lanes and in the top, compares only in the cycle after
its result register loads. The compare is qualified by a registered copy of
the register's load strobe, which runs on the free-running clock. A wrong
result that is held through a stall is therefore reported exactly once, and
a clear written during the stall stays effective.

Injection inverts bit 0 of the predicted residue of the next checked result
of one class in one lane or in the top, so it always mismatches.

Throughput and CFAR timing
--------------------------

Each lane takes one sample a cycle, and a range bin is four frames of 256,
so a range bin takes 1,024 cycles. This rate holds across cube boundaries
when the next cube's samples are already waiting, because no dummy frame is
issued then. A next cube that arrives during a dummy frame waits for the end
of that frame, so a short gap between cubes can cost up to 256 cycles more
than its own length.

The last write of a bank comes about ``255 + p`` cycles after the next range bin's input has started, where ``p``
is the lane's pipeline depth beyond its delays (about 30). CFAR then has
about 730 cycles before the input must wait for the bank. It needs
``256 + 2(G + T)`` reads plus its pipeline, at most 310 cycles, which leaves
over 400 cycles for ``det_ready`` stalls.

Floorplan
---------

The die is L-shaped: the safety island fills a north-east notch of 30% of
the bounding box. The four lanes stand in two rows and two columns in the
long leg along the south edge, with one channel between the rows. The
channel opens west into the short leg, which holds the top's own logic, its
five register files and every port. No top signal crosses a lane, so at the
top each lane is a routing blockage on M1 to M6, and only the top's M7
supply straps pass over it.

The lane is sized first. Its synthesized logic at ``W = 17`` is 5,963 um2,
and we allow 15% for scan flops, the clock tree and repair. With the three
register files (617 um2) at 46% utilization the core needs
``(5963 * 1.15 + 617) / 0.46 = 16,250`` um2, which is 180.20 x 90.18 um at
an aspect of 2:1. A 1.08 um margin on each side gives a lane of 182.36 x
92.34 um (16,839 um2). This is about twice the plan's first estimate of
130 x 66 um, because the lane has about twice the planned cells.

The top follows from the lane. The channel is 11.88 um (44 rows, under the
12 um limit), and the columns stand 2.12 um apart, with no rows beside the
lanes. The long leg ends one margin above the lanes. The short leg is 45.5
um wide, which puts the lanes' pins on the top's M5 tracks and leaves room
for two columns of banks, and its height is chosen so that the notch is 30%
of the bounding box. The box is then 413.42 x 299.97 um (124,015 um2).

.. list-table::
   :header-rows: 1

   * - region
     - extent (um)
     - holds
   * - bounding box
     - 413.42 x 299.97
     -
   * - short leg
     - x 0 to 45.50, full height
     - top logic, four banks, the detection FIFO and every top port
   * - lanes 0 and 1
     - x 45.50 and 229.99, y 1.08
     - bottom row, lane 0 R0 and lane 1 MY, pins north into the channel
   * - channel
     - x 45.50 to 412.34, y 93.42 to 105.30
     - every lane pin, the lane registers, capture registers and power sum
       at the column gap, repeaters
   * - lanes 2 and 3
     - x 45.50 and 229.99, y 105.30
     - top row, lane 2 MX and lane 3 R180, pins south into the channel
   * - notch
     - x 45.50 to 413.42, y 198.72 to 299.97
     - nothing (30.0% of the box)

The lanes are oriented so that their output ends meet at the gap between
the columns. The input pins of lanes 0 and 2 stand at the channel's mouth,
and those of lanes 1 and 3 at its east end. The lane registers of all four
lanes, the capture registers and the power sum stand in the channel at the
column gap, so only the summed power word, the fault and status flags and
the shared controls run west to the short leg, about 180 um. Controls that
are equal for all lanes (``fc_adv``, ``fc_zero``, the reset) cross the mouth
once and fan out to the four lanes' registers at the gap. The input words of lanes 1 and 3
run about 410 um from their port registers, with repeaters in the channel.

The mouth is the densest spot of the top. The floorplan counts the nets
that cross it from the netlist, taking as channel cells the lanes, the
registers of the lane channel, capture and power sum, and the logic between
those registers. It then reads the global router's grid once the power
grid is built and takes the 25% layer adjustment off. The floorplan check
fails above 80% of those tracks:

.. list-table::
   :header-rows: 1

   * - at the mouth
     - nets
     - free tracks
     - share
   * - every net (M2, M4, M6)
     - 328
     - 529
     - 62%
   * - long nets, ending more than a lane's width east (M4, M6)
     - 226
     - 310
     - 73%

Cube pins are on the west edge of the short leg, grouped by lane around the
channel's height (lane 0 lowest, then 1, 3 and 2). The detections, clock,
resets, ring and scan pins are on its south edge, and ``fault_code`` is on
the notch's west edge at its south end, nearest the mouth. The clock enters
at the south edge, runs north through the short leg and branches east along
the channel to the four lane clock pins.

Inside the lane the stages run west to east. The three register files stand
on the south edge in stage order with their pins facing their stage's logic:
the 128x64 at the west edge with its pins east, a 16.2 um channel for the
BF1 and BF2 logic, the 64x64 with its pins west into that channel, and the
32x46 back to back with it, pins east towards BF3. All lane pins are on M5
along the lane's north edge: the input stream at the west end, clock and
reset in the middle, and the rest at the east end.

In the short leg the four bank macros stand in two columns of two at its
east side, between the south edge and the mouth, pins facing west, 3.03 um
apart. The detection FIFO sits on the south edge by the ``det_*`` pins, its
halo joined to that of the banks so that no rows too narrow for the power
grid's straps stand between them. Port registers are placed beside their
pins before global placement, and the lane registers at the column gap.
Soft blockages keep other logic out of the channel between the mouth and the
gap and east of the gap, where only repeaters stand.

Power
-----

Lanes use M1 to M6 with their supply pins on M6 straps. The top uses M1 to M7,
and its vertical M7 straps connect down to the lanes' M6 straps. Macros are
budgeted at 4 mW for each 128x64 or 64x64 and 3 mW for each 32x46. The static
drop limit of 2% per rail is split into 0.8% in the lane and 1.2% in the top,
because the drops of the two levels add.

Timing budget
-------------

Of the 943 ps period, 28 ps go to uncertainty and about 105 to 130 ps to
clock-to-Q and setup of the scan flops at SS, plus 5% OCV. That leaves about
730 ps of logic per stage. The register files have a typical view only. The
kit's cells slow by about 1.45 to 1.5 from TT to SS, so the SDC derates the
register files by 1.5 at SS, which also covers the required 10%, and by 10%
at FF. That gives about 330 ps of clock-to-Q and 75 ps of setup, and every
figure that rests on these views is an estimate.

Revision C0
-----------

Revision C0 has B0's function (round-half-even in the 32 butterfly
roundings, the greater training sum as the CFAR noise estimate) with six
lane units rebuilt to cut cells, and both outlines drawn again from the
smaller lane. Everything seen at the ports and ring registers is B0's, cycle
for cycle at ``BF_WIDTH`` 17, so the B0 testbench and its vectors judge C0
unchanged and the model runs as revision B0. No unit changes its latency or
its ports, every residue stays exact and every checker keeps its checked
value and its cycle.

C0's RTL is the B0 RTL with the whole files of ``rtl_c0/`` laid over it
(``make c0-rtl`` writes the copy to ``build/c0/rtl``).

.. list-table::
   :header-rows: 1

   * - unit
     - C0 structure
   * - W16 constant multipliers
     - The operands, three times each operand, their residues and the
       coefficient choice are registered first. In the next stage each
       operand is multiplied by one of two constants chosen at run time
       (``cos(pi/8)`` or ``cos(pi/4)``, and ``sin(pi/8)`` or the unit), in
       signed digits of 1 and 3, and each product is added out at full width
       before the slot select loads the product register. No product is cut
       before the combining adder.
   * - twiddle multiplier
     - The coefficient magnitude is recoded into nine radix-4 Booth digits
       in the ROM stage, and each product has nine rows in the carry-save
       tree. The residue prediction ``r(a) * r(w)``, the bypass of the
       multiples of 64 and the checks are B0's.
   * - power stage
     - Each square is reduced by columns (cross products taken once, one
       place higher), its two rows are registered and one adder follows.
   * - input FIFO
     - 12 entries, one-hot read and write pointers, the head word an AND-OR
       of the entries.
   * - flop delay lines
     - Every other word is stored inverted, so each flop takes the previous
       flop's inverted output directly.
   * - combining adders behind the multipliers
     - Sklansky prefix trees for the final adders of the combining sums.

The lane synthesizes to 41,220 cells (48,897 in B0). The requirements'
estimate stays the aim, and the lane is 65% above it. The size record gives
each unit before and after.

C0 floorplan
~~~~~~~~~~~~

The outlines are derived exactly as A0's, from C0's synthesized count at
its RTL freeze. The lane's logic is 5,229 um2. With 15% for scan, the clock
tree and repair, and the three register files (617 um2), the core at 46% is
``(5229 * 1.15 + 617) / 0.46 = 14,414`` um2, which is 169.51 x 85.05 um at
an aspect of 2:1. With the 1.08 um margin the lane is 171.67 x 87.21 um
(14,971 um2). The register files, pins and grid are placed as in A0.

The top follows from the lane as in A0. The channel stays 11.88 um, the
columns stand 2.15 um apart, and the short leg stays 45.50 um wide, with its
height chosen so that the notch is 30% of the box. The box is then 392.04 x
285.39 um (111,884 um2), and the notch spans x 45.50 to 392.04 and y 188.46
to 285.39 um (30.0%).

The short leg is 5.4 um lower than in A0, so the floorplan checks that it
still holds the top before anything is placed. The two bank columns with
their halos reach 72.48 um, below the channel's mouth at 88.29 um. The top's
22,470 cells with the 15% allowance need 37.3% of the short leg's 10,267 um2
of rows, under 46%. The leg would widen in steps of 0.576 um if either
failed. The bank columns bind first: a lane lower than about 71.4 um (about
26,500 cells at 2:1) would leave them no room under the mouth. The mouth
carries the same nets as in A0, 326 against 529 free tracks (62%) and 224
long ones against 310 free M4 and M6 tracks (72%).

Revision D0
-----------

Revision D0 is C0's RTL as frozen at ``62bb8f8`` with three mends in the
top, synthesized for area at both levels and placed on outlines derived
again. The lanes' outputs are kept from the top's logic until the lanes' own
reset has reached them, so a core reset of any width gives the detections
of power-up. ``BF_WIDTH`` reaches the lanes. A command served in the first
``ring_clk`` cycle after a ring reset carries its own payload. Apart from
these, everything seen at the ports and ring registers is C0's, cycle for
cycle, so the same testbench and vectors judge it, and sign-off's proof ties
each D0 netlist to D0's RTL. The delivered ``BF_WIDTH`` stays 17.

D0's synthesis (``flow/d0/synth.tcl``) differs from C0's in two ways. The
adders' carry logic takes Yosys's default Brent-Kung map, with Kogge-Stone
kept for no adder, since no adder is on a limiting placed path. ABC maps
against a delay target of 935 ps in its own units, derived from the period,
the wire share of C0's placed paths and ABC's delay scale, with one
structural pass instead of the speed script's five. BF7 and BF8, which add
and round in one cycle, and the detection FIFO, which ``det_ready`` reaches
425 ps into the cycle, are mapped against their own shares of the cycle.
Flops are mapped as in C0. The synthesis record gives the derivation and
each lever's effect.

.. list-table::
   :header-rows: 1

   * - level
     - own cells at synthesis, D0
     - Liberty cell area, um2
     - flops
   * - ``fft_lane``
     - 34,713
     - 4,652.9
     - 4,454
   * - ``fft_top``
     - 18,453
     - 2,681.1
     - 4,575

The lane stays 39% above the requirements' estimate of about 25,000 cells,
and D0's planned size is its synthesized count.

D0 floorplan
~~~~~~~~~~~~

The outlines are derived as C0's, from the netlist's Liberty cell area. The
lane's core at 46% is ``(4652.9 * 1.15 + 617) / 0.46 = 12,973`` um2, which
is 160.76 x 80.73 um at 2:1, and with the 1.08 um margin the lane is 162.92
x 82.89 um (13,505 um2). The register files, pins and grid are placed as in
A0 and C0. The north edge is 8.75 um shorter than C0's and keeps its 101
pins on M5 at C0's pitch of 0.192 um, so each pin has four M5 tracks, and
the floorplan check counts the M5 tracks for the whole edge and for the
east group at the column gap.

The top follows from the lane: the channel stays 11.88 um, the columns 2.12
um apart and the short leg 45.50 um wide, with the height that puts the
notch at 30% of the box. The box is 374.54 x 273.24 um (102,340 um2), and
the notch spans x 45.50 to 374.54 and y 179.82 to 273.24 um (30.0%). The
bank columns with their halos reach 72.48 um, below the mouth at 83.97 um,
and the top's 18,453 cells with the 15% allowance need 35.6% of the short
leg's rows, so the leg does not widen. The mouth carries 331 nets against
529 free tracks (63%) and 229 long ones against 310 free M4 and M6 tracks
(74%).

The top's clock tree balances every register that the timer finds on a path
from or to a clk-domain port, 423 of them, the detection FIFO's queue
registers behind ``det_ready`` included, from its first build.
