Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and who worked concrete cases through it.
Each row below is a fault that they could show, with the fix that the
specification now carries and the test or run that covers it. Rows 17 to 22
come from a second review of the plan, made once the RTL existed. Where the
design already handled a case, the fix column says where. Bench runs are
named by their ``+test`` plusarg (see the testbench notes).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Clock gates enabled by ``fc_adv`` alone. During reset ``fc_adv`` is
       low, so gated registers never see the synchronous reset and leave it
       unknown. A core reset while one stream is paused leaves the lanes out
       of step with the top. A mismatch just before a long input pause
       reaches ``fault_code`` only when the input resumes. A ``pwr_valid``
       held through a stall adds one word into several bins. A gated input
       FIFO deadlocks after reset.
     - high
     - The gates enable datapath registers and memory ports with the
       registered advance OR the lane's reset. FIFO, counters, valid flags,
       checkers from the compare on, ``flt_class`` and a one-cycle
       ``pwr_valid`` strobe run on the free-running clock. Memory write
       enables are low in reset.
     - ``inject`` (armed before a 500-cycle pause), ``stalls`` (one-cycle gap per lane), ``core_reset`` (lane 2 paused), ``corners`` (random start)
   * - 2
     - No drain. After the last range bin of a cube the last frame needs
       about 255 more advances, but advances need input, so that range bin
       is never integrated, or is judged inside the next cube.
     - high
     - ``cube{k}_last`` ends a cube, and the top then issues dummy advances
       in whole frames until the last valid output has left the lanes.
     - ``workload`` (last detection within 1,024 cycles), ``config`` (two cubes back to back)
   * - 3
     - Overflow at ``W = 16`` or with the input at the top of the word. The
       BF1 difference of +32767 and -32768 wraps, and a rotation of
       32767(1+j) gives a component of 46,340.
     - high
     - The input enters as ``x * 2**(W-17)`` with one guard bit, and
       ``BF_WIDTH`` is 17 to 20. The twiddle combining adders have
       ``2W+1`` bits and residue checks.
     - ``corners``, and the model's self-test (no overflow of ``W`` bits)
   * - 4
     - Input FIFO depth against the flow-control round trip. The loop from
       FIFO space to pop is 7 to 9 cycles, so an 8-entry FIFO runs at 0.89
       samples a cycle and a range bin takes 1,152 cycles.
     - high
     - The top counts port transfers and issued advances, so it knows each
       FIFO's occupancy, and drives ready and ``fc_adv`` from the counts. The
       lane FIFO has 12 entries.
     - ``workload`` (``FIGURE range_bin_cycles``), ``stalls``
   * - 5
     - Four 128x64 bank macros (33.6 um tall) in one column at the foot's
       east edge need 134 um of the foot's 78 um.
     - high
     - Two columns of two at the east edge, pins facing west, with a gap of
       at least 2 um and a halo of 4 um or less.
     - the floorplan check of the placed top (``flow/scripts/top_check_floorplan.py``)
   * - 6
     - A twiddle of 1.0 (exponent 0, 31 of every 256 samples) does not fit a
       ``W``-bit signed coefficient.
     - medium
     - Exponents that are multiples of 64 bypass the multiplier as a swap and
       negation, and exponents 0 and 4 bypass the W16 multipliers.
     - ``workload``, ``corners``
   * - 7
     - Start-up masking read literally. BF2's memory is written once by
       advance 64, but it holds BF1's stale data until advance 191, so a
       memory alarm follows almost every reset.
     - medium
     - One advance counter unmasks stage ``s`` after the sum of the delays up
       to it: 128, 192, 224, 240, 248, 252, 254, 255.
     - ``corners`` (random memory contents at start)
   * - 8
     - Lanes 2 and 3 pass registers in both channels and lanes 0 and 1 in
       one, so the adder tree adds output ``m+1`` of one pair to output
       ``m`` of the other.
     - medium
     - Every lane-to-top signal passes exactly one register in channel 0-1,
       for all four lanes.
     - ``workload`` (a different tone per lane)
   * - 9
     - Port registers far from their pins. ``cube3_ready`` launched from lane
       3 with about 340 ps of insertion delay fails the port-register skew
       check and the 470 ps budget.
     - medium
     - Every ``clk`` port has its own register beside its pins, on a short
       clock branch within 30 ps of the mean arrival. Budgets count from the
       mean arrival.
     - sign-off ``clocks`` and ``sdc`` on ``fft_top`` (not run yet)
   * - 10
     - Register-file timing. The typical-only view with a 10% derate gives
       240 ps of clock-to-Q, but the kit's cells slow by 1.45 to 1.5 from TT
       to SS, so a BF1 loop without a read register has about 20 ps of real
       margin while the report shows 110.
     - medium
     - The SDC derates the register files by 1.5 at SS and by 10% at FF.
       BF1 to BF3 and the bank read register the read data. Figures on
       these views are estimates.
     - the SDC's register-file derate, and placed timing at SS
   * - 11
     - Clearing a fault by a ring write that waits for a range-bin boundary
       erases a second fault of the same class that arrived meanwhile, and
       never lands if the stream stopped on the first fault.
     - medium
     - Each class has a write-one-to-clear over its own handshake, applied at
       once. A set wins over a clear in the same cycle, and ring status
       keeps saturating counts per lane and class.
     - ``residue`` (clear, second fault in the clear window, clear with the streams stopped)
   * - 12
     - Configuration and one-sided resets. A core reset alone returns the
       threshold scale to its default while the ring still reads the
       committed value. A ring reset during a commit tears a multi-bit value.
     - medium
     - A commit moves the values into ``clk`` pending registers by request
       and acknowledge, and pending values become active at the range-bin
       boundary. A ring reset leaves the core's values alone, and after a
       core reset the core reloads the committed values and holds the cube
       ports not ready until they arrive.
     - ``core_reset``, ``ring_reset``, ``config``
   * - 13
     - Residue convention at the cube port undefined. -1 has residue 2 as a
       value but 0 as the pattern 0xFFFF, so half the samples flag if the two
       sides differ.
     - medium
     - The residue of the signed value, coded 0 to 2, and the code 3 is a
       mismatch. The interface document states it.
     - ``residue`` (both components, every residue, the code 3)
   * - 14
     - ECO A's separate increment net can be folded away by synthesis, so the
       ECO would touch more than the rounding.
     - medium
     - Each rounding is its own small module, kept through synthesis.
     - synthesis keeps every ``round_half`` instance; the cell count of ECO A comes with the ECO
   * - 15
     - CFAR started at the last ``pwr_valid`` reads bin 255 before its pass-3
       write has landed (G = 0, T = 4).
     - low
     - CFAR starts after the last write to the bank.
     - ``config`` (G = 0, T = 4, target at bin 255 in the last pass only)
   * - 16
     - The range index has no source once CFAR runs one range bin behind the
       input.
     - low
     - The index is counted within a cube, restarted after
       ``cube{k}_last``, and stored with the bank at pass 0.
     - ``config`` (range index across two cubes), ``workload``
   * - 17
     - A drain's dummy advances pop the next cube's samples. With two cubes
       back to back, cube 2's first words already sit in the lane FIFOs when
       the drain starts, and an advance that cannot be told from a real one
       takes them into the dummy frame, so every later frame of cube 2 is
       shifted.
     - high
     - Already handled in the lane. An advance with ``fc_zero`` enters a zero
       word of a dummy frame, and neither pops the FIFO nor flags underflow.
     - ``cubes`` (next cube waiting during the drain, and truly back to back)
   * - 18
     - New CFAR settings take effect in the middle of a scan. CFAR of range
       bin n-1 is stalled by ``det_ready`` when a commit of T = 4 becomes
       active at the next boundary, and the rest of the scan uses the new
       taps with sums built for T = 16.
     - high
     - Already handled in ``bank_context``. Each bank keeps the settings that
       were active when its range bin started, and its CFAR pass uses only
       those. The specification now states that a commit first affects the
       first range bin that starts after the core has copied it.
     - ``config`` (commit while CFAR is stalled mid-bank)
   * - 19
     - A stall repeats one mismatch in every cycle. A wrong result held
       through a 1,000-cycle input gap or a full detection FIFO raises the
       event count by about 1,000, and a clear in the gap never sticks
       because a set wins over a clear.
     - medium
     - Already handled. Every lane checker compares only when the registered
       ``loaded`` strobe is high, and every top checker (``residue_checker``,
       used for the capture, power sum, integration adder and bank read,
       CFAR bank read, sums, noise and product, and detection FIFO read)
       compares only in the cycle after a registered copy of its load
       enable. Each loaded result is one event.
     - ``inject`` (result loaded before a 1,000-cycle input gap and before a
       full-FIFO stall, with a clear in the gap)
   * - 20
     - Ring writes cannot wait for an acknowledge. A commit followed by two
       writes in the next two ``ring_clk`` cycles loses the second one
       without notice, and with the core held in reset every later commit
       is affected.
     - high
     - A write to ``COMMIT``, ``INJECT`` or ``FAULT_CLEAR`` while that
       register is busy leaves node 0 with the refused bit (17) set and the
       acknowledge bit low, and the master repeats it. ``COMMIT`` stays busy
       through a core reset until the core has reloaded, so commits are
       refused, not lost. Settings writes are never refused, because the
       commit buffer already holds the committed values.
     - ``config`` (``COMMIT``, ``ALPHA``, ``COMMIT`` in consecutive cycles)
   * - 21
     - A core reset alone loads values that were never committed. After a
       commit of alpha = 20 and an uncommitted write of alpha = 40, the core
       reloads from the ring registers and restarts with 40.
     - medium
     - Already handled in ``request_crossing``. The commit buffer in
       ``ring_clk`` is written only by a commit and is the source of the
       reload. A ring reset clears it to the reset values.
     - ``config`` (core reset alone after an uncommitted write, and a ring
       reset followed by a core reset)
   * - 22
     - The drain breaks the rate across cubes. Two dummy frames after every
       cube make 1,024R + 512 cycles for a cube of R range bins, which is
       1,032 cycles per range bin at R = 64.
     - high
     - A dummy frame is issued at a frame boundary only while some lane FIFO
       is empty, and the next cube otherwise starts at once. At most two
       dummy frames follow a cube. The lanes needed no change, since each
       output frame carries its input frame's real flag.
     - ``cubes`` (three short cubes back to back at 1,024 cycles per range
       bin, and a gap that inserts exactly one dummy frame)

No fault was left without a fix. One port-budget calculation counted the
whole clock insertion delay against the budget. Sign-off counts budgets from
the mean clock arrival, so that case does not fail, but the port registers of
row 9 are kept for the skew that the clocks check does judge.

Floorplan review
----------------

The first routed top stacked the four lanes up the west edge, so lanes 2 and
3 reached the top's logic only through the wiring of the lanes in front of
them. It missed setup by 435 ps, the port registers spread 116 ps from their
mean, and the timing ECO stopped in congestion. The floorplan was redrawn as
a two-by-two lane block with one channel that opens west into a short leg,
and a reviewer with no part in the change checked it against the measured
lane size and pin list. Rows F1 to F3 are the faults found, and each fix is
in the specification's Floorplan section.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The channel's mouth is too narrow. With each lane's busiest pins
       simply placed nearest the mouth, about 400 nets cross it and 278 of
       them run 90 to 366 um east. After the M2 rails, the via pads of the
       supply stacks and the router's 25% adjustment, the M4 and M6 tracks
       hold only 189 to 257 of those long nets, and M2 is too slow over that
       length.
     - high
     - The lanes are oriented so that their output ends meet at the gap
       between the columns (lane 0 R0, lane 2 MX, lane 1 MY, lane 3 R180).
       The lane registers, capture registers and power sum stand there, so
       one summed word runs west instead of four. The floorplan counts the
       nets that cross the mouth and the global router's free horizontal
       tracks there after the power grid, and the floorplan check fails
       above 80% of them.
     - Floorplan check ``mouth`` (328 nets on 529 free tracks, 226 long
       ones on 310 free M4 and M6 tracks), and global routing of the placed
       top without overflow (``runs/top_channel.rst``)
   * - F2
     - The bank columns' supply. The register files take their supply on M4
       under their own obstruction, so a column of two 128x64 files (8 mW)
       draws through the few M7 straps above it, about 1.1% to 1.5% of the
       supply against the top's 1.2% share.
     - medium
     - The core grid's M6 straps run across the whole short leg and tie
       every M7 strap there, and the register files have their own dense M5
       straps. The drop over the bank columns is estimated on the placed top
       with the banks at 4 mW each.
     - Drop probe on the placed top (banks 0.33% to 0.34%, FIFO 0.56%,
       worst 0.86% at the lanes' own 50.8 mW), sign-off ``ir`` on the
       routed top
   * - F3
     - The size table gives 12,000 cells for the top, while synthesis gives
       about 22,000, with 4,576 scan flops and about 400 channel registers
       that no row lists.
     - low
     - The size table takes the synthesized counts and states the short
       leg's utilization.
     - Specification size table against the synthesis report


Revision C0
-----------

Revision C0 rebuilds the lane's arithmetic toward the planned size, with B0's
function, and draws both outlines again from the smaller lane. A reviewer
with no part in the plan worked cases through the change against the
requirements. Rows C1 to C3 are the faults found, and each fix is in the
specification's Revision C0 section.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Cutting the W16 products before the combining adder is not bit-exact.
       Take re = a*C + b*S with C = 60,547 and S = 25,080 (cos and sin of
       pi/8 with 16 fraction bits), a = 16,384 and b = 2,048. Each product
       (992,002,048 and 51,363,840) holds 16,384 in bits 0 to 14. B0 rounds
       the sum over 2^16 (15,920.5) up to 15,921, while products cut at bit
       15 give 15,920. The residues agree with the wrong value, so no
       checker fires.
     - high
     - Every product is resolved at full width before its register. That
       still removes the carry half of B0's 288 slot registers and their
       multiplexers. Only a rounding's result loses bits.
     - The unit compare of the W16 multiplier against B0, with this case
       and its mirror as directed vectors, and the locked B0 vectors on the
       C0 RTL
   * - C2
     - The per-unit targets cannot all be reached by the causes the plan
       names. Booth rows alone leave about 7,800 cells of the twiddle
       multiplier, because its ROM, octant logic, adders, roundings and
       checkers do not shrink. Folded squares leave 153 of 289
       partial-product bits. With C1 the W16 units keep full-width
       registers. The lane therefore lands above 25,000 cells, and an
       outline drawn from 25,000 would miss 46%.
     - medium
     - The estimates are raised to about 28,000 cells for the lane, with
       25,000 kept as the aim. The outline is derived from C0's synthesized
       count at its RTL freeze, never from an estimate. B0's squares turned
       out to be folded already, and the power stage's real cost was its
       carry-save tree.
     - Hierarchical and flat synthesis of C0 against the plan's table
       (``runs/c0_synthesis.rst``), and the floorplan check's utilization
       on the placed C0 lane
   * - C3
     - Signing C0 off on A0's limits files would give C0's outline no
       limits file to join, or would change A0's locked files so that A0
       and B0 no longer sign off as released.
     - medium
     - C0 has its own limits files, ``signoff/fft_lane_c0.limits.toml`` and
       ``signoff/fft_top_c0.limits.toml``, with A0's targets. C0's outlines
       join them at C0's RTL freeze.
     - ``signoff run --only lock`` on both C0 configurations

Two of the reviewer's points were not adopted. The reviewer's lane outline
for 25,000 cells took 1,733 um2 for the register files and left out the 15%
growth allowance. The three files are 617 um2, and the outline is derived as
``(logic * 1.15 + 617) / 0.46``. The reviewer also held that the safety
island keeps A0's notch when the block shrinks. The requirements give the
notch only as about 30% of the box, so C0 keeps that share, and the
integration notes give the notch's extent in each revision.

Revision D0
-----------

Revision D0 keeps C0's RTL and changes its synthesis for area (the adder
map, a delay target for ABC and the flop output polarity), then derives both
outlines again from the smaller netlist (the specification's Revision D0
section). One reviewer who had no part in the change worked cases through
it against the requirements and the rest of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One ABC delay target for every cone. Mapping treats a kept module's
       ports and the top's ports as free, so a cycle split by a kept
       rounding module gets the whole logic budget twice. In BF7 and BF8 an
       18-bit add relaxed to 520 ps and its 17-bit increment to 380 ps each
       meet a 730 ps target, and together make 900 ps before any wire. The
       ``det_ready`` cone to the FIFO's queue registers has about 440 ps
       after its 425 ps budget, and the target keeps no wire allowance.
     - high
     - The target allows for the wire share of C0's placed paths (1.087)
       and for ABC's own delay scale (1.31 against OpenSTA). BF7 and BF8
       are kept through mapping and take 91% of the cycle, their roundings
       9%, as in C0's mapped worst path. The detection FIFO is mapped
       against what ``det_ready``'s budget leaves (520 ps in ABC's units).
       A lever stays only where placed timing allows it.
     - ``runs/d0_synthesis.rst`` (derivation, the worst paths of each lever
       set); placed setup -7.4 ps at the top and +3.4 ps in the lane, and
       the FIFO's registers behind ``det_ready`` at +0.16 ps after global route
       (``runs/d0_placement.rst``)
   * - D2
     - The estimate priced the removed cells at C0's average of 0.127 um2,
       but they are the library's smallest. The lane's logic would then be
       about 4,270 um2, not 3,930, and an outline drawn from the count would
       hold the netlist at 49.5% instead of 46%.
     - medium
     - The core is computed from the netlist's Liberty cell area, and the
       estimates are corrected to about 157 x 80 um for the lane.
     - The lane floorplan check's utilization at the freeze, 46.0% on
       4,652.9 um2 of logic (``runs/d0_placement.rst``)
   * - D3
     - The polarity lever leaves flop-to-flop hops with no cell, each of
       which loses an inverter's delay of hold slack at FF, and every hop
       that then needs a hold buffer gives back the area saved. Judged at SS
       setup alone, this is not seen.
     - low
     - The levers are judged by cells after the clock tree and hold repair
       and by hold at FF.
     - The lever table of ``runs/d0_synthesis.rst``. The polarity lever
       needed fewer hold buffers than the same set without it (1,673
       against 1,739), but it fails sign-off's proof against the RTL and is
       left out, so no hop loses its cell in D0
   * - D4
     - The pin-pitch check of the shorter north edge counted M4 and M6,
       which run along that edge, so it counted tracks that no north-edge
       pin can use and could not catch a crowded group.
     - low
     - The check counts the pin layer M5, for the densest group at the
       column-gap end and for the whole edge.
     - ``flow/d0/lane_check_floorplan.py``, passing on the D0 lane and
       failing on five bad copies of a lane floorplan
       (``tests/d0_checks.rst``)

One point was not adopted. The reviewer held that the SLVT limit of 25%
falls with the cell count, so a lane at 22% SLVT in C0 would exceed it in
D0. C0's final lane held 0.6% SLVT cells, and synthesis maps to LVT and RVT
only. On the globally routed D0 databases repair has added 72 SLVT cells to
the lane (0.2%) and 68 to the top (0.3%) (``make check-vt-d0``).
