Norbergite-FFT interface
========================

This document gives what is seen at the ports and registers of both levels,
fully enough to verify from. ``W`` is ``BF_WIDTH`` (17). Numbers and formats
of the data are in the specification.

Top-level ports (``fft_top``)
-----------------------------

All ``clk``-domain ports are registered beside their pins. Budgets count from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - budget
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - south, short leg
     -
   * - ``cube{k}_valid``, ``cube{k}_last`` (k = 0 to 3)
     - in
     - 1
     - ``clk``
     - west, around the channel
     - 470 ps
   * - ``cube{k}_i``, ``cube{k}_q``
     - in
     - 16
     - ``clk``
     - west
     - 470 ps
   * - ``cube{k}_i_res``, ``cube{k}_q_res``
     - in
     - 2
     - ``clk``
     - west
     - 470 ps
   * - ``cube{k}_ready``
     - out
     - 1
     - ``clk``
     - west
     - 470 ps
   * - ``det_valid``, ``det_data``
     - out
     - 1, 64
     - ``clk``
     - south
     - 425 ps
   * - ``det_ready``
     - in
     - 1
     - ``clk``
     - south
     - 425 ps
   * - ``fault_code``
     - out
     - 8
     - ``clk``
     - notch west edge, south end
     - 330 ps
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - south
     -
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ``ring_clk``
     - south
     - 4.0 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ``ring_clk``
     - south
     - 4.0 ns
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 4.0 ns in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - chain's clock
     - south
     - 4.0 ns in shift

Scan chains 0 to 15 are the lanes' (lane ``k`` chain ``c`` on bit
``4k + c``), chains 16 to 22 are the top's ``clk`` chains and chain 23 is the
``ring_clk`` chain. In the RTL the scan outputs are driven low; the chains
are stitched after placement.

Cube streams
~~~~~~~~~~~~

Each cube port is a valid/ready stream: a word is transferred in a cycle in
which ``cube{k}_valid`` and ``cube{k}_ready`` are both high. Lane ``k``
receives, for each range bin, four frames of 256 chirps (passes 0 to 3), each
frame in chirp order. ``cube{k}_i`` and ``cube{k}_q`` are signed. Their
residue fields are the residue of the signed value (0 to 2). A residue field
that does not match its component, or the code 3, sets bit 0 of
``fault_code`` within 8 ``clk`` cycles of the word's transfer (port register,
lane input register, then the 6-cycle fault path), whether or not the lanes
advance. The sample is still processed as given.

``cube{k}_last`` is high on the last sample of a cube, which is the last
sample of the last frame of a range bin. The four streams must carry the same
number of samples and raise ``_last`` on the same sample index. The streams
are independent otherwise: each can pause at any word, and the top advances
the lanes only when all four have data.

``cube{k}_ready`` is registered. It is low during a core reset and until the
configuration has been reloaded after it (see Resets).

Detections
~~~~~~~~~~

``det_valid``/``det_ready`` is a valid/ready stream of 64-bit words (format in
the specification). Once ``det_valid`` is high, it stays high with
``det_data`` unchanged until ``det_ready`` takes the word, except at a core
reset. Detections of one range bin leave in increasing Doppler bin, and range
bins leave in order.

Fault code
~~~~~~~~~~

``fault_code[c]`` is the sticky flag of checker class ``c`` (classes in the
specification). It is set within 6 ``clk`` cycles of the register of the
checked result that mismatched, and stays set until a core reset or a clear
through the ring. A set and a clear of one flag in the same cycle leave it
set.

Register ring
-------------

The ring is clocked by ``ring_clk``. A command is one 32-bit word presented
with ``ring_in_valid``; there is no backpressure, and one command can enter
every cycle. The word passes six nodes, one ``ring_clk`` cycle each, and
leaves on ``ring_out_data`` with ``ring_out_valid`` six cycles later. The
master reads bits 17 and 16 of every returned word, because a write that
node 0 cannot take yet comes back refused and must be sent again.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 write, 0 read
   * - 30:28
     - node
   * - 27:24
     - register
   * - 23:18
     - zero
   * - 17
     - refused, set by node 0 for a write that it could not take
   * - 16
     - acknowledge, set by the node that served the command
   * - 15:0
     - data: written value, or the value read

A node serves a command whose node field is its own and whose register
exists. A write updates the register; a read replaces the data field with the
register's value. Both set the acknowledge bit. Any other command passes
unchanged, so a command that leaves with bits 17 and 16 low addressed
nothing. Unused data bits of a read are 0. The master sends bits 23:16 as
zero.

Node 0 refuses some writes while a handshake is busy (see below). A refused
command leaves with bit 17 high, bit 16 low and its data unchanged. Node 0
writes both bits of every command that it serves or refuses, so the master
may repeat a refused word as it came back.

Node 0: control
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - bits
     - reset
     - access
   * - 0
     - ``GUARD``
     - 1:0, guard cells ``G``
     - 2
     - read, write
   * - 1
     - ``TRAIN``
     - 1:0, training cells ``T``: 0 for 4, 1 for 8, 2 or 3 for 16
     - 1
     - read, write
   * - 2
     - ``ALPHA``
     - 7:0, threshold scale with 4 fractional bits
     - 0x16 (1.375)
     - read, write
   * - 3
     - ``COMMIT``
     - write 1 to bit 0 to commit; read bit 0 is busy
     - 0
     - read, write
   * - 4
     - ``INJECT``
     - 7 arm, 6:4 target (0 to 3 lane, 4 top), 2:0 class; read bit 7 is busy
     - 0
     - read, write
   * - 5
     - ``FAULT_CLEAR``
     - 7:0 class mask, write one to clear; read bit 0 is busy
     - 0
     - read, write

``GUARD``, ``TRAIN`` and ``ALPHA`` are ring-side values. A commit (a write of
1 to bit 0 of ``COMMIT``) copies them into a commit buffer and starts a
request to the core, which copies the buffer into its pending registers and
acknowledges. Pending values become active at the next range-bin boundary of
the input, or at once when no range bin is in progress. Each bank keeps the
values that were active when its range bin started, and its CFAR pass uses
them. Reads of these registers return the ring-side values, not the core's
active ones.

A write to ``INJECT`` with bit 7 set, or to ``FAULT_CLEAR``, crosses to the
core by a handshake of its own and acts at once, not at a boundary. An armed
injection inverts bit 0 of the predicted residue of the next checked result
of that class in the target, then disarms, so it waits while no data flows.
Each target keeps one arm per class, and arms of different classes wait side
by side. Arming a class that is already armed there adds nothing, unless the
arm lands in the cycle in which the first one is used, and then it arms the
next result of that class.
A lane takes classes 0 to 4 and the top classes 0, 5, 6 and 7 (its class 0
is the capture of the lane words); other combinations are accepted and do
nothing. A ``COMMIT`` write with bit 0 clear, an ``INJECT`` write without
bit 7 or a ``FAULT_CLEAR`` write with a zero mask is acknowledged and does
nothing. Reads of these three registers return only the busy bit. A write to
a read-only register is acknowledged and changes nothing.

Any write to ``COMMIT``, ``INJECT`` or ``FAULT_CLEAR`` while that register
reads busy is refused, whatever its data, and nothing changes. The master
must send it again once the register reads not busy, or simply until it is
acknowledged. Writes to ``GUARD``, ``TRAIN`` and ``ALPHA`` are never refused,
because a commit has copied them into its buffer when its write is served,
and later writes change only the ring-side values. For example, a
``COMMIT``, an ``ALPHA`` write and a second ``COMMIT`` in three consecutive
``ring_clk`` cycles give an acknowledged commit of the old ``ALPHA``, an
acknowledged ``ALPHA`` write and a refused commit. The repeated commit is
taken once the first has finished, and then carries the new ``ALPHA``.

``COMMIT`` reads busy from the cycle after an accepted commit until the core
has copied the buffer and the acknowledge has returned, five to seven
``ring_clk`` cycles in normal operation. By the time it reads not busy, the
core has the values. It also reads busy from a few ``ring_clk`` cycles after
a core reset begins until the core has reloaded the buffer after it, so
commits written in that time are refused and not lost.

Nodes 1 to 4: lane status
~~~~~~~~~~~~~~~~~~~~~~~~~

Node ``1 + k`` holds lane ``k``'s status. Registers 0 to 4 are the event
counts of classes 0 to 4 in that lane (bits 3:0, saturating at 15). Register
5 holds the lane's sticky status: bit 0 FIFO overflow, bit 1 FIFO underflow,
bit 2 framing (``_last`` on a word that is not the last of a frame, by the
word count given for ``st_framing`` under Lane ports). All are read-only and
cleared only by a core reset.

Node 5: fault status
~~~~~~~~~~~~~~~~~~~~

Register 0 is ``fault_code`` (bits 7:0). Registers 1 to 4 are the top's event
counts of classes 0, 5, 6 and 7 (bits 3:0, saturating). All are read-only.

An event is one ``clk`` cycle in which at least one checker of that class and
place reports a mismatch. A checker compares each loaded result once, in the
cycle after its register loads, so a wrong result that is held through a
stall or a full detection FIFO counts as one event. Counts cross to
``ring_clk`` Gray-coded, so a read returns a value that the count held. The
one exception is a read in the ``ring_clk`` cycle in which a core reset
clears the counts, which can return a mix of the old and the cleared value.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` (core) alone
     - lanes, flow control, banks' state, CFAR, detection FIFO, fault flags,
       counts, armed injections, the core's pending and active configuration
     - ring registers and commit buffer
   * - ``ring_rst_n`` alone
     - ring registers, commit buffer, commands in flight
     - everything in ``clk``, the active configuration among it

During a core reset ``cube{k}_ready`` and ``det_valid`` are low. After it the
core requests the committed values from the ring (the commit buffer, which
holds defaults if nothing was committed since the last ring reset) and keeps
``cube{k}_ready`` low until they have arrived. If the ring is in reset the
request waits for it. An ``INJECT`` or ``FAULT_CLEAR`` that is accepted
during a core reset reads busy until the core has left reset, and acts then.

During a ring reset ``ring_out_valid`` is low and ``ring_in_valid`` is
ignored. Each reset passes a two-stage synchronizer, so a reset ends two
cycles of its clock after its pin rises: commands in those two ``ring_clk``
cycles are ignored, and the first command after them is served normally.
Likewise the core leaves reset two ``clk`` cycles after ``rst_n`` rises.

A reset also begins two cycles of its clock after its pin falls. Until then
the ports work as before (a cube port can take up to three more words and
node 0 can serve two more commands). Whatever they take in that time is then
treated as in flight when the reset begins.

A ring reset during a commit drops the request, and the core then either has
copied the whole buffer or none of it. The buffer is cleared only after the
request has dropped, and the core copies within three ``clk`` cycles of
seeing the request, which is less than one ``ring_clk`` period.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - feedback memory read and write
     - never the same address in one cycle: the read address leads the write
       address by one
   * - bank read-modify-write and CFAR read
     - always different banks; the banks swap only after CFAR is done, and
       the input waits at the range-bin boundary until then
   * - two read-modify-writes of one bin
     - 256 advances apart (one per pass), far more than the 4-cycle loop
   * - detection FIFO full and a new detection
     - CFAR stalls; fullness is judged before a pop of the same cycle
   * - detection FIFO empty
     - ``det_valid`` is low
   * - ring write during a commit
     - changes the ring register only; the commit carries the values of the
       ``COMMIT`` write
   * - set and clear of one fault flag in one cycle
     - the flag stays set and the event is counted
   * - commit, injection or clear while the same is busy
     - the write is refused (bit 17 set, bit 16 low) and must be repeated

Lane ports (``fft_lane``)
-------------------------

Every lane input enters a register and every lane output leaves from one. All
pins are on the lane's north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low, registered in the top
   * - ``in_valid``, ``in_last``
     - in
     - 1
     - a word for the input FIFO; last word of a cube
   * - ``in_i``, ``in_q``
     - in
     - 16
     - sample components
   * - ``in_i_res``, ``in_q_res``
     - in
     - 2
     - their residues
   * - ``fc_adv``
     - in
     - 1
     - advance the pipeline by one word
   * - ``fc_zero``
     - in
     - 1
     - with ``fc_adv``: enter a dummy zero word instead of popping the FIFO
   * - ``cfg_inject``
     - in
     - 1
     - one-cycle arm of an injection
   * - ``cfg_inject_class``
     - in
     - 3
     - its class (0 to 4)
   * - ``pwr_valid``
     - out
     - 1
     - one-cycle strobe of a valid output word
   * - ``pwr_first``
     - out
     - 1
     - with ``pwr_valid``: the word at position 0 of a frame
   * - ``pwr_data``
     - out
     - 2W
     - ``re**2 + im**2``
   * - ``pwr_res``
     - out
     - 2
     - its residue
   * - ``flt_class``
     - out
     - 5
     - mismatch in classes 0 to 4, one cycle per event
   * - ``st_overflow``, ``st_underflow``, ``st_framing``
     - out
     - 1
     - one-cycle event strobes
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, stitched after placement

The lane's input FIFO holds 12 words. A word that arrives when it is full is
lost and raises ``st_overflow``, unless an advance takes a word in the same
cycle (``in_valid`` and ``fc_adv`` sampled at the same ``clk`` edge). An
advance without ``fc_zero`` while it is empty enters a zero word and raises
``st_underflow``, even when a word arrives in the same cycle, so a word must
be sampled at least one edge before the advance that takes it. The top's
counts keep both from happening in normal operation.

``st_framing`` compares ``in_last`` with the count, modulo 256, of the words
that have arrived since reset. Lost words are counted and inserted zero words
are not.
