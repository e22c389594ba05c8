Lane synthesis and the choice of BF_WIDTH
=========================================

The first synthesis of the full lane (Yosys with read_slang, LVT and RVT
cells, the ABC speed script) was stopped after 16.7 minutes at 25 GB. Every
residue function in ``residue_pkg`` used a 32-bit ``% 3``, and Yosys built a
divider for each call before it could fold the constants. We rewrote the
functions on the two-bit codes directly, and synthesis now takes 4 to 5
minutes.

The lane then came out at about twice the plan's 25,000 cells at both widths
that we tried::

    BF_WIDTH 18: cells 51923 (flops 5002, clock gates 17, ties 2, buffers 3281)
                 Vt LVT 11866 (22.9%), RVT 40057 (77.1%), SLVT 0 (0.0%)
    BF_WIDTH 17: cells 48493 (flops 4782, clock gates 17, ties 2, buffers 3112)
                 Vt LVT 11389 (23.5%), RVT 37104 (76.5%), SLVT 0 (0.0%)

.. list-table::
   :header-rows: 1

   * - unit (hierarchical run at 18, about 25% above the flat total)
     - cells
     - plan
   * - twiddle multiplier
     - 14,800
     - 5,000
   * - two W16 constant multipliers
     - 19,100
     - 1,800
   * - power stage
     - 5,700
     - 2,500
   * - each butterfly
     - 1,800 to 3,600
     - 1,200
   * - input FIFO
     - 2,700
     - 1,000

The excess comes from the exact full-width products (four 17 x 17 products in
the twiddle multiplier, and six constant products in each W16 unit) and from
about 90 residue checkers. We set ``BF_WIDTH`` to 17, which is nearest the
estimate, and kept the RTL otherwise as it is. Booth recoding of the twiddle
products and full-adder cells are the obvious savings and were not tried.
The locked limit for the lane (``cells = 50000``, with synthesis allowed 1.5
times that) holds at either width.

Not run: a synthesis at 19 or 20, since both can only be larger.
