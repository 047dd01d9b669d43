r49 vector loop latency: four-vector P macroblocks at the ports
===============================================================

Run r49 measures how long a four-vector P macroblock takes through the vector side, and how long each of its blocks takes through the left-neighbour recurrence, in each coding. It is the first run of ``scripts/vector_probe.py``, at commit d257564 (RTL of commit d0d8f55, unchanged since), from an empty build folder:

.. code-block:: text

   python3 scripts/vector_probe.py

The probe writes its own case with the model's case writer into the build folder, builds the locked testbench with ``scripts/vector_probe.sv`` bound into the design (Verilator 5.046, 4 threads), runs it there with ``+test=small +case=vector +seed=49 +period_ns=8.51`` and reads the transfers that the monitor prints. The run ended with ``BENCH PASS``. It took 147 s, of which the simulation took under one second.

What is counted
---------------

A figure counts the clock edges from the edge that takes the macroblock's header on ``ed_`` (``ed_valid`` and ``ed_ready`` high) to the edge that takes its last ``mc_`` word (``mc_valid`` and ``mc_ready`` high). The intervals between blocks are counted between the edges that take successive ``mc_`` words of the macroblock, and between the edges that take its successive hybrid requests.

The monitor forces the bench's source gap and its three stall settings to 0, as the interval probe does for the stalls. ``mc_ready``, ``ed_hybrid_ready`` and every other ready of the bench's partners are then high throughout, and the decoder puts the hybrid-bit word or the next differential on ``ed_`` at the edge that takes each request. The monitor also holds each header back until the predictor has waited for a header for eight cycles, with its word queue empty and no vector or request in flight. Without that, the word queue takes the header as soon as it has room, before the picture starts or while the previous macroblock still runs, and the count holds that wait. With the hold released at once, the figures were 97, 231 and 191 cycles for the three 1 x 1 pictures. Holds of 2 and 30 cycles, and seed 7, gave the figures below unchanged.

The measured macroblock is the last of its picture. It has mode 2 (four vectors), no intra block and four zero differentials. The 1 x 1 pictures give it no above candidate, so no block needs a hybrid bit. In the 2 x 2 pictures it stands at row 1, column 1, below a one-vector macroblock with the differential (0, -96), with a one-vector macroblock with (96, -96) above-left and a four-vector macroblock with (96, 64), (96, -64), (0, 0) and (96, 64) to the left. Each of its blocks then needs a hybrid bit, whichever bits the decoder returns (the model gives four needed requests for every combination of the six bits that the picture asks for, two of them in the left macroblock). The probe checks that the case has exactly these requests and that the bench saw them. Every picture has PQUANT 9 and MVRANGE 3, and the field pictures have ``FIELD_SCALE`` factors of 150 toward the opposite field and 420 toward the same field, with every differential referring to the same polarity as its candidates, so no candidate is scaled but the scaling stages still run.

Figures
-------

.. code-block:: text

   row                  picture hybrid cycles  mc_ intervals  request intervals from take
   progressive            1 x 1      0     31          7 7 7              7 7 7        29
   field                  1 x 1      0     43       10 10 10           10 10 10        41
   frame                  1 x 1      0     15          2 2 2                  -        13
   progressive-hybrid     2 x 2      4     38          8 8 8              8 8 8        36
   field-hybrid           2 x 2      4     50       11 11 11           11 11 11        48
   frame-neighbours       2 x 2      0     15          2 2 2                  -        13
   vector probe: PASS

.. list-table::
   :header-rows: 1

   * - coding
     - hybrid round trips
     - cycles, header to last ``mc_`` word
     - cycles a block
   * - progressive
     - 0
     - 31
     - 7
   * - progressive
     - 4
     - 38
     - 8
   * - interlaced field
     - 0
     - 43
     - 10
   * - interlaced field
     - 4
     - 50
     - 11
   * - interlaced frame
     - none sent
     - 15
     - 2

The last column of the probe's output counts from the edge at which the predictor takes the header from its word queue, two edges after the port. A 2 x 2 frame picture with the neighbours of the hybrid case gives the same 15 cycles as the 1 x 1 picture. The plan (section Vector pipeline) gives 37 cycles for the progressive macroblock with four round trips, which is one edge short of the port count, and says that the scaling stages add two cycles a vector, about 49 cycles in all. The probe measures three cycles a vector and 50.

Cause
-----

A temporary monitor on the predictor (not committed) showed where the cycles of a block go. In a progressive P picture a block is issued at edge 97, its median is registered at 98 and its wrapped sum at 99, and the hybrid test is registered at 100, which raises ``ed_hybrid_valid``. The request is taken at 101. The decoder then sends the next differential, taken on ``ed_`` at 102, the capture register puts it into the word queue at 103, and the next block is issued at 104. The interface allows no ``ed_`` word after a differential until its request has been taken, so in progressive and field P pictures the next block cannot start before the request has left the block and the differential has come back through the port.

.. list-table::
   :header-rows: 1

   * - edges a block
     - progressive
     - interlaced field
     - interlaced frame
   * - field scaling (candidate, partial products, sum)
     - 0
     - 3
     - 0
   * - median, then pullback and sums with wrap
     - 2
     - 2
     - 2
   * - hybrid test stage
     - 1
     - 1
     - 0
   * - request register to the request taken
     - 1
     - 1
     - 0
   * - next differential taken on ``ed_``
     - 1
     - 1
     - 0
   * - capture register and word queue to the next issue
     - 2
     - 2
     - 0
   * - with no hybrid bit
     - 7
     - 10
     - 2
   * - hybrid-bit word taken ahead of the differential
     - 1
     - 1
     - 0
   * - with a hybrid bit
     - 8
     - 11
     - 2

In interlaced frame pictures no request is sent, the word queue holds the next differentials, and a block is issued every second edge (533, 535, 537 and 539 in the trace). The three field-scaling stages stand between the issue and the median in every field picture, and the hybrid test a stage after the sums in every P picture that is not frame coded. Both lie inside the recurrence (plan, section Vector pipeline).

The requirement that the recurrence close in two cycles is therefore met only in interlaced frame P pictures. A block of a four-vector macroblock takes 7 cycles in a progressive P picture (8 with a hybrid bit) and 10 in an interlaced field P picture (11 with a hybrid bit). Of these, two are the recurrence's own stages and one is the hybrid test stage. The request and the returned differential take four, the hybrid-bit word one more, and field scaling three.

The ``mc_`` port carries at most one word every second cycle, because the reference selector loads a word only while ``mc_valid`` is low. In frame pictures the port interval of 2 is therefore also the port's own limit, and the trace confirms that the issues are two edges apart as well.

The check
---------

The probe fails when a row exceeds its limit (the figures above by default, changed with ``--limit ROW=CYCLES``), when a transfer or a request of the case is missing or of the wrong kind, when a ``PROBE`` line does not parse, or when the run does not end with ``BENCH PASS``. On a copy of the RTL in which ``olmv_mv_pred`` takes one more cycle between the median and the sums (a further valid register ahead of ``s2_valid``, with the issue held back while it is set), the bench passes and the probe fails:

.. code-block:: text

   progressive            1 x 1      0     35          8 8 8              8 8 8        33
   field                  1 x 1      0     47       11 11 11           11 11 11        45
   frame                  1 x 1      0     19          3 3 3                  -        17
   progressive-hybrid     2 x 2      4     42          9 9 9              9 9 9        40
   field-hybrid           2 x 2      4     54       12 12 12           12 12 12        52
   frame-neighbours       2 x 2      0     19          3 3 3                  -        17
   vector probe: FAIL (progressive 35 against 31, field 47 against 43, frame 19 against 15, progressive-hybrid 42 against 38, field-hybrid 54 against 50, frame-neighbours 19 against 15)

On the committed RTL, ``--limit progressive=30`` fails with ``vector probe: FAIL (progressive 31 against 30)``.

With the issue no longer held back for that cycle, a block of a frame picture reads its left vector before it is written, the bench reports nine ``mc_`` and two ``dma_anc_`` mismatches (the first ``mc mismatch at word 8 (picture 2, word 0)``) and ends with ``BENCH FAIL: 11 errors``, and the probe fails with ``the run did not end with BENCH PASS``.

Not measured here: B pictures, in which the field-scaling stages also run, one-vector and two-field-vector macroblocks, and the netlists. The hold before each header is decided from the predictor's state, not at the ports.
