First sign-off runs: function and early constraints
====================================================

These runs judge what exists before routing: the locked limits, the design
descriptions, the testbench on the RTL, mutants, and the constraints with
``--early``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - notes
   * - ``--only lock,design,bench``, fft_lane
     - PASS (12 of 12)
     - the top's bench with ``instance = dut.u_lane0``
   * - ``--only lock,design,bench``, fft_top
     - PASS (13 of 13)
     - ``range_bin_cycles`` 1024, drain 532 cycles, 14 s of simulation
   * - ``--only mutants``, fft_top
     - PASS in 8.1 min
     - three survivors: bit 2 of an ``event_counter`` Gray code, the
       mismatch register of one W16 rounding check in lane 0 stuck at 0, and
       ``u_lane3.word_count[5]`` stuck at 1
   * - ``--only mutants``, fft_lane
     - PASS in 2.6 min
     - no survivor
   * - ``--early``, fft_top on ``synth.v``
     - PARTIAL (the best an early run gives)
     - 9,802 endpoints timed with the lane's views
   * - ``--early``, fft_lane on ``place.odb``
     - PARTIAL, one item open
     - ``exceptions:paths``: the scan cuts of mode ``func`` match no path
       while each SI loops to its own flop; listed in ``signoff/pending``

Three bench runs first failed with "detection not predicted" and passed once
the lane and top RTL had settled. The three surviving mutants are not yet
answered by better tests. Our reading, not yet confirmed, is that no run
causes enough events in one class to move the upper bits of a count, that
lane 3's word count shows only through the framing status, which every run
expects to read 0, and that an injection inverts the prediction of every
checker of its class that compares in that cycle, so one dead checker goes
unnoticed while another of its class fires with it. The last is a real weakness of the injection
test: it wants a run that injects at each checker of a class, or a status
that names the checker.

A trial with a whole configuration on the placed databases showed
``structure`` failing only on the unstitched scan ports at both levels. Not
run: timing, layout and decks, which need the routed databases.
