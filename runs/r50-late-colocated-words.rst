r50 late colocated words: the direct run against a read that does not wait
==========================================================================

Run r50 checks that a direct read which takes the colocated store's word before that word has arrived on ``dma_col_`` fails a test. The interface (section Memories) has such a read wait until the word has been written. The RTL in every run is that of release 1.2, unchanged since; the faults are one-line changes to it, made only in scratch copies:

.. code-block:: text

   rtl/olmv_direct.sv, the read condition of the colocated store
   good:     assign word_available = (position_row > mb_row)
                                     || ((position_row == mb_row) && (position_column > mb_column));
   fault A:  (position_row >= mb_row) in the first term (tests/faults/direct_read_early.patch)
   fault B:  (position_column >= mb_column) in the second term

With fault A, a direct read goes ahead as soon as the intake has reached the macroblock's row, whichever column it has reached, and returns the word that the store's half for that row parity still holds: the word of two rows back, or of an earlier picture. With fault B it goes ahead when the intake has reached the macroblock's own column but not yet written its word.

The locked testbench
--------------------

The locked testbench's ``direct`` run feeds ``dma_col_`` with the same 8% of gaps as every other source. The intake then runs a row ahead of the vector pipeline, so no direct read waits, and fault A passes all twelve runs: ``signoff run signoff/olmv.toml --only bench`` on a scratch copy of b8515b7 with fault A gave ``bench`` 16 of 16 items passed. The testbench and its cases are locked, so the test is added beside them.

The added test
--------------

``tb/olmv_tb_late_colocated.sv`` is bound into the locked testbench and does nothing unless the run has ``+colocated_hold=N``. With it, the first colocated word of each even macroblock row of a B picture is held back, by holding the source's ``valid`` low from a falling edge, until ``dma_col_ready`` has been high for N cycles. ``dma_col_ready`` is high for that word only once the vector pipeline has entered the row above, so the pipeline meets the row's direct macroblocks before their words arrive. The odd rows are sent as the run's source sends them, while the row above is being resolved, so the run still writes one half of the store while the other is read.

``scripts/late_colocated.sh`` builds the locked testbench with the monitor (Verilator 5.046, the kit's SRAM models) and runs ``+test=direct +case=direct +seed=8 +colocated_hold=3000``. It holds rows 0 and 2 of the case's 5 x 3 pictures and row 0 of its 4 x 2 and 3 x 2 pictures, 15 rows in the ten B pictures. It passes when the run ends in ``BENCH PASS`` and every held row was released. The run simulates 472 us, against 183 us for the locked ``direct`` run; 3000 cycles is about three rows of a 5 x 3 picture at that run's pace of about 176 cycles a macroblock. ``make ci`` and ``make signoff`` run the script. The sign-off configuration also names the same run as an extra bench, so that ``coverage`` and ``mutants`` count it, and the ``faults`` check plants fault A and expects the script to print ``late colocated: FAIL``.

Commands and results
--------------------

.. list-table::
   :header-rows: 1

   * - what was run
     - result
   * - ``scripts/late_colocated.sh`` on the RTL, at the commit that adds this record
     - PASS, 15 rows held and released; build and run 105 s at 4 threads
   * - ``scripts/late_colocated.sh --rtl DIR`` with fault A
     - FAIL: ``BENCH FAIL: 41 errors`` (the testbench stops after 40), the first ``mc mismatch at word 27 (picture 1, word 0)``
   * - ``scripts/late_colocated.sh --rtl DIR`` with fault B
     - FAIL: ``BENCH FAIL: 41 errors``, the first at the same word, since macroblock 0 of picture 1 is direct
   * - ``scripts/late_colocated.sh --hold 0`` on the RTL
     - FAIL: ``no row was held``; the run itself ends in ``BENCH PASS``, since the monitor then does nothing
   * - fault A, with the testbench's error stop and the sink's print limit lifted (scratch copy only)
     - FAIL with 93 errors, all of them ``mc_`` mismatches, in each of the ten B pictures (table below)
   * - ``signoff run signoff/olmv.toml --only lock,design,bench,mutants,coverage,faults -j 7``
     - SIGNOFF PARTIAL, 6 checks passed: ``lock`` 3 of 3, ``design`` 14 of 14, ``bench`` 16 of 16, ``coverage`` (lines 99.7%, branches 99.3%), ``mutants`` (29 of 30 and 19 of 20 caught, survivors ``start_armed`` and ``product_valid`` as before), ``faults`` 4 of 4, with ``direct_read_early`` caught as the script exited with 1 and printed ``late colocated: FAIL``

.. list-table::
   :header-rows: 1

   * - picture
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - size and coding
     - 5 x 3
     - 5 x 3
     - 5 x 3
     - 5 x 3
     - 5 x 3
     - 4 x 2 field
     - 3 x 2
     - 3 x 2 field
     - 3 x 2
     - 3 x 2 frame
   * - ``mc_`` mismatches with fault A
     - 19
     - 18
     - 22
     - 5
     - 10
     - 9
     - 2
     - 3
     - 2
     - 3

Pictures 1 to 5 share the anchor vectors of picture 0, so a wrong read in their row 1, which the test does not hold, would return the same word; in the held rows 0 and 2 it returns the word of another row. Picture 1's wrong reads return what the store held before its first write, and every later picture's return words of the case itself.

Weaknesses
----------

- The test holds only the first word of a row, never a word within it. Fault B shows only where a held row's first macroblock is direct, which is so in this case.
- That the pipeline reaches a direct macroblock within each hold is shown by fault A's mismatches above, not by a check of the run itself.
- The ``bench`` check of the sign-off runs the locked testbench alone, and an extra bench does not count at a release, so the sign-off judges the test only through ``faults``, and through ``coverage`` and ``mutants`` outside a release; its pass is the project's own check.
- The test has run on the RTL only, not on the synthesized or final netlists.
