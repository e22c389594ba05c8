Top placement
=============

The top's outline is derived from the lane's real abstract, about twice the
plan's 130 x 66 um (188.46 x 95.31 um at ``BF_WIDTH`` 18 in the first run,
182.4 x 92.3 um at 17 in the later ones). Four lanes are
stacked on the west in mirrored pairs, with 11.88 um channels (0-1 and 2-3)
and a 2.16 um gap between lanes 1 and 2. The foot sits east of lanes 0 and 1
up to the top of channel 0-1, and the north-east notch is 30.0% of the
bounding box (322.2 x 409.3 um in the first run, 311.96 x 397.44 um in the
later ones). The die is a six-vertex polygon. Pins are
placed on tracks by the script, because ``place_pins`` crashes on the
polygon once a pin region is set. Port, lane and ``fault_code`` registers are
fixed beside their pins or in channel 0-1 before global placement, because
the placer diverges with fences.

First run
---------

::

    worst slack max -288.38
    tns max -21761.87
    worst slack min 16.73
    Design area 76730 um^2 59% utilization.

189 endpoints failed. The worst paths started at the CFAR's bank select and
ran through 30 levels into the threshold's partial products and the window
sums, and the west ``cube{k}_ready`` registers, 300 um from the flow control
in the foot, missed by up to 62 ps. Global routing also overflowed 4,679
times, all over the lanes: the lane abstract had been written with bloated
layers, so M6 was blocked over the whole lane and the router dropped M7 over
it too.

Fixes, in one pass: the CFAR, the bank reads and the cube ready were
pipelined in the RTL (bank context and bank select registered, one register
per window tap, a three-stage alpha product, and a register between the
ready decision and each west port register, with the flow control counting
the extra words in flight). The lane abstract now keeps the real M6 shapes.
Synthesis removes the RTL's assertions, which had become cells.

Second run
----------

::

    worst slack max 79.51
    tns max 0.00
    worst slack min 16.37
    Design area 72189 um^2 59% utilization.
    Total overflow 0

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold
     - overflow
     - cells (synthesis)
     - foot utilization
   * - first
     - -288 ps
     - -21.8 ns
     - +16.7 ps
     - 4,679
     - 21,429
     - 26.4%
   * - second
     - +79.5 ps
     - 0
     - +16.4 ps
     - 0
     - 22,842
     - 28.4%
   * - third, detection registers packed by pin
     - +87.9 ps
     - 0
     - +16.5 ps
     - 0
     - 22,842
     - 28.4%

Channel 0-1's mouth into the foot carries 191 nets on 743 tracks (26%; M2
43%, M4 24%). The floorplan checks passed but one: the ``det_valid`` register
was packed 20 um from its pin, over the 20 um reach that the check allows,
because the detection registers were packed in name order. They are now
packed in the order of their pins, and in the third run every floorplan
check passes (197 nets at the mouth, 27%). The picture of the third run is
``fft_top_place.png``, and the first run's is ``fft_top_place_first.png``.

The figures are at SS with ideal clocks and estimated parasitics. Not run
yet: clock tree, routing, extraction and timing at FF.
