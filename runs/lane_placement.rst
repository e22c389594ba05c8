Lane placement at BF_WIDTH 17
=============================

The lane's core is sized from the synthesized area with 15% growth for scan,
tree and repair at 46% utilization, which gives 180.20 x 90.18 um. The three
register files stand on the south edge in stage order, pins facing their
stage's logic, and all pins are on M5 along the north edge. Every plain flop
is swapped for its scan twin before placement. Timing is read at SS with
ideal clocks, estimated parasitics, 5% OCV, the 28 ps uncertainty and the
register files' derate of 1.5.

The first placement missed the target of -47 ps. Every worst path started at
a ``negate_first`` or ``negate_second`` register of the twiddle or W16
combining stage, went through the 35-bit combining adder and the first level
of its residue tree, and ended in that tree's register::

    Startpoint: u_twiddle.u_output.g_combine[0].negate_first$_DFF_P_
    Endpoint:   u_twiddle.u_output.g_check[1].u_check_combine...g_node[17].high$_DFF_P_
      48   43.0   95.8   67.4  154.5 ^ place6085/Y (BUFx6f_ASAP7_75t_L)
                             909.4   data arrival time
                             887.0   data required time
                             -22.5   slack (VIOLATED)

That excerpt is from the run at 18 without setup repair. The negate
register drives 14 to 15 loads through a buffer, and the path has 22 to 25
cell levels. We added ``repair_timing -setup`` to the placement step, ahead
of detailed placement. It resized 114 cells (95 of them to another Vt) and
added 13 buffers.

.. list-table::
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold
     - cells
     - utilization
   * - BF_WIDTH 18, no repair
     - -22.5 ps
     - -233 ps
     - +10.4 ps
     - 51,923
     - 43%
   * - BF_WIDTH 17, no repair
     - -74.2 ps
     - -1,163 ps
     -
     - 48,493
     - 43%
   * - BF_WIDTH 17, setup repair
     - -4.3 ps
     - -11.9 ps
     - +10.5 ps
     - 48,437 and 2,045 taps
     - 43.1%

SLVT is 88 cells (0.2%) and LVT 24.2%. The picture is
``fft_lane_place.png``. The RTL cause is still there: taking the residue
tree from the registered combining sum and duplicating the negate registers
would remove it, and that change is open for the next RTL pass.

Not run yet: clock tree, routing, and timing with extracted parasitics.
