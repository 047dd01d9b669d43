OLMV block plan
===============

OLMV is the overlap-smoothing and motion-vector neighbour unit of a dual-stream 1080i VC-1 decoder. It smooths the 8x8 block edges of intra blocks on the unclamped 16-bit output of the inverse transform, predicts and reconstructs motion vectors from their neighbours, scales colocated vectors for direct-mode B macroblocks, and gives motion compensation the reference field and the intensity-compensation parameters of each block. It is one flat hardened block, ``olmv``, on IHP SG13G2, clocked at 117.5 MHz, with ten single-port SRAM macros and an L-shaped outline. The reconstruction and deblocking block sits in the notch of the L.

The algorithms follow SMPTE 421M, *VC-1 Compressed Video Bitstream Format and Decoding Process*: overlap smoothing in section 8.5 (Overlap Transform Smoothing) and motion-vector prediction in sections 8.3.5 (Motion Vector Predictors), 9.1.1 (field picture prediction) and 10.3.5 (interlaced frame prediction). Where this plan states a rule, the rule here binds, since the block implements a fixed subset of the standard's cases. The ports, words and registers are specified in the interface document.

Picture parameters
------------------

A picture is decoded with one parameter set, taken from the registers at ``START``. Width ``W`` is in macroblocks (1 to 120) and height ``H`` in macroblock rows (1 to 68). An interlaced field is decoded as a picture of its own. Macroblocks are processed in raster order, ``(r, c)`` being row and column.

Overlap smoothing
-----------------

Overlap condition
~~~~~~~~~~~~~~~~~

A macroblock has overlap on when:

.. list-table::
   :header-rows: 1

   * - picture
     - overlap on
   * - I, BI
     - PQUANT >= 9, or CONDOVER = 2, or CONDOVER = 3 and the header's ``overflag`` is 1 (CONDOVER = 1 acts as 0)
   * - P
     - PQUANT >= 9
   * - B
     - never

In I and BI pictures every block is intra. In P and B pictures, an intra macroblock (mode 0) has six intra blocks, a four-vector macroblock has the intra blocks given by ``intra_mask`` and ``chroma_intra``, and other macroblocks have none. An edge between two 8x8 blocks of one component is smoothed when both blocks are intra and both macroblocks have overlap on. Edges on the picture boundary are never smoothed.

Edge filter
~~~~~~~~~~~

Four samples ``x0 x1 | x2 x3`` across an edge, two on each side, are replaced by

.. code-block:: text

   y0 = ( 7*x0                 +   x3 + r0) >>> 3
   y1 = (  -x0 + 7*x1 +   x2   +   x3 + r1) >>> 3
   y2 = (   x0 +   x1 + 7*x2   -   x3 + r0) >>> 3
   y3 = (   x0                 + 7*x3 + r1) >>> 3

with full-precision signed arithmetic and an arithmetic shift. The results are kept to 16 bits in two's complement. The rounding pair ``(r0, r1)`` is ``(4, 3)`` on an even line and ``(3, 4)`` on an odd one. The line is the sample row for a vertical edge and the sample column for a horizontal edge, counted from 0 at the top and the left of the component plane.

Every vertical edge of the picture is filtered before any horizontal edge. A horizontal edge therefore sees samples that the vertical edges around it have already changed.

Sample output order
~~~~~~~~~~~~~~~~~~~

Samples leave in windows. A window of macroblock row ``r`` covers luma word columns ``4c-1`` to ``4c+2`` and chroma word columns ``2c-1`` to ``2c`` of each component, so it holds the last word column of macroblock ``c-1`` and the first three (luma) or first one (chroma) of macroblock ``c``. The windows of row ``r`` are ``c = 0`` to ``W-1`` and then a closing window ``c = W``, with the word columns that lie inside the picture. Window ``c = 0`` therefore has three luma word columns and one chroma word column, and the closing window one of each.

Within a window, words leave as luma, then Cb, then Cr. Within a component they leave row by row from the top, and left to right within a row. The rows are:

.. list-table::
   :header-rows: 1

   * - macroblock row
     - luma rows (relative to the row's first)
     - chroma rows
   * - first and last (``H`` = 1)
     - 0 to 15
     - 0 to 7
   * - first
     - 0 to 13
     - 0 to 5
   * - middle
     - -2 to 13
     - -2 to 5
   * - last
     - -2 to 15
     - -2 to 7

The last two luma rows and chroma rows of a macroblock row are held until the next macroblock row has smoothed its top edges. The windows of a middle row therefore carry 64 luma and 32 chroma words each (96 words), except for the first and closing windows. ``rc_last`` marks the last word of the closing window of the last row.

Edge enables
~~~~~~~~~~~~

The vector pipeline derives the enables of each macroblock from the intra and overlap state of the macroblock, its left neighbour and its upper neighbour, and sends them to the edge filter in macroblock order.

.. list-table::
   :header-rows: 1

   * - enable
     - edge
     - blocks
   * - ``v_left[0]``, ``v_left[1]``
     - left luma edge, rows 0 to 7 and 8 to 15
     - left Y1 and Y0, left Y3 and Y2
   * - ``v_left_c``
     - left chroma edge
     - left chroma and chroma
   * - ``v_int[0]``, ``v_int[1]``
     - inner vertical luma edge, rows 0 to 7 and 8 to 15
     - Y0 and Y1, Y2 and Y3
   * - ``h_int[0]``, ``h_int[1]``
     - inner horizontal luma edge, columns 0 to 7 and 8 to 15
     - Y0 and Y2, Y1 and Y3
   * - ``h_top[0]``, ``h_top[1]``
     - top luma edge, columns 0 to 7 and 8 to 15
     - upper Y2 and Y0, upper Y3 and Y1
   * - ``h_top_c``
     - top chroma edge
     - upper chroma and chroma

Cb and Cr share the chroma intra bit and enable. The left enables are 0 in column 0 and the top enables are 0 in row 0.

Motion vectors
--------------

Vectors are pairs of 16-bit signed components in quarter samples. Each macroblock keeps four block vectors for each direction, which its neighbours use as candidates. The forward direction is the only one in P pictures. Both are used in B pictures.

.. list-table::
   :header-rows: 1

   * - macroblock
     - stored block vectors
   * - intra
     - four zero vectors
   * - one vector
     - the vector in all four blocks
   * - four vectors
     - each block its own, intra blocks zero
   * - two field vectors
     - top field vector in Y0 and Y1, bottom field vector in Y2 and Y3
   * - B, direction not used
     - the predictor of that direction in all four blocks
   * - B, direct
     - the direct vectors

Each stored vector also carries its field polarity (0 for the same parity as the current field, 1 for the opposite), which is 0 outside field pictures, and each macroblock a flag that it has two field vectors. Intra blocks store polarity 0.

Candidates
~~~~~~~~~~

A vector has three candidates: ``A`` (left), ``B`` (above) and ``C`` (above-right or above-left). ``L`` is the left macroblock, ``U`` the one above, ``UL`` and ``UR`` the ones above-left and above-right, and ``X`` the current one. ``Yn`` names block ``n``.

.. list-table::
   :header-rows: 1

   * - vector
     - A
     - B
     - C
   * - one vector, field vectors, B vectors
     - L.Y1
     - U.Y2
     - UR.Y2, or UL.Y3 in the last column
   * - block 0
     - L.Y1
     - U.Y2
     - UL.Y3, or U.Y3 in column 0
   * - block 1
     - X.Y0
     - U.Y3
     - UR.Y2, or U.Y2 in the last column
   * - block 2
     - L.Y3
     - X.Y0
     - X.Y1
   * - block 3
     - X.Y2
     - X.Y1
     - X.Y0

``A`` is available unless it lies in the left macroblock and ``c`` = 0. ``B`` and ``C`` are available unless they lie in the row above and ``r`` = 0. An unavailable candidate is the zero vector. In a picture one macroblock wide, ``C`` of every vector of the table's first row is U.Y3. Intra neighbours are available and give zero vectors.

In interlaced frame pictures, a candidate taken from a neighbour with two field vectors is converted. For a frame vector (one vector or a block of four) it is the average of that neighbour's top and bottom field vectors, ``(t + b + 1) >>> 1`` per component, where the top vector is the neighbour's block 0 or 1 and the bottom one its block 2 or 3 in the same column. For a field vector it is the neighbour's vector of the same field. A candidate from a frame neighbour is used as it is for both fields.

In field pictures, a candidate whose polarity differs from the polarity of the vector being predicted (the differential's ``ref_opp``) is scaled, ``(v * S + 128) >>> 8`` per component, with ``S`` the scale toward the opposite field when the vector refers to the opposite field, and toward the same field otherwise.

Prediction
~~~~~~~~~~

#. When ``B`` is available, the predictor is the median of ``A``, ``B`` and ``C``, per component. Otherwise it is ``A`` when ``A`` is available, else zero.
#. Pullback: with ``qx = 64c`` (plus 32 for blocks 1 and 3) and ``qy = 64r`` (plus 32 for blocks 2 and 3), the predictor is limited so that ``qx + px`` lies in ``[-60, 64W - 4]`` and ``qy + py`` in ``[-60, 64H - 4]``, with -28 in place of -60 for the blocks of a four-vector macroblock.
#. Hybrid prediction, in P pictures that are progressive or interlaced fields, when both ``A`` and ``B`` are available: the request's ``needed`` is 1 when ``|px - Bx| + |py - By| > 32`` or ``|px - Ax| + |py - Ay| > 32``, with the pulled-back predictor and the scaled or averaged candidates. Then the hybrid bit selects ``B`` (1) or ``A`` (0) as the predictor, without pullback. A vector without both candidates still gets a request, with ``needed`` = 0.
#. The vector is the predictor plus the differential, wrapped into the range of MVRANGE: ``((p + d + R) mod 2R) - R``, with ``R`` = 256, 512, 2048, 4096 for ``x`` and 128, 256, 512, 1024 for ``y`` at MVRANGE 0 to 3.

The vectors of one macroblock are resolved in order, so a block of a four-vector macroblock sees the vectors that the earlier blocks have just produced. In B pictures the forward and backward vectors are predicted from their own stores. The predictor of a direction that a B macroblock does not use is formed with ``ref_opp`` = 0 and stored with polarity 0. A skipped macroblock's vectors have ``ref_opp`` = 0. Direct vectors are stored with polarity 0.

Direct vectors
~~~~~~~~~~~~~~

In B pictures a direct macroblock takes the colocated word of its own position. When the colocated word is intra, both direct vectors are zero. Otherwise, with the B fraction ``F``, the forward vector is ``(v * F + 128) >>> 8`` and the backward vector ``(v * (F - 256) + 128) >>> 8``, per component. Direct vectors are kept to 16 bits in two's complement, in the ``mc_`` word and as candidates. They get no pullback and are not wrapped into the range of MVRANGE.

Anchor vectors
~~~~~~~~~~~~~~

I and P pictures write one anchor word a macroblock. Intra macroblocks (mode 0, and every macroblock of an I picture) give a zero vector with ``intra`` set. A four-vector macroblock is not intra, even when its four luma blocks are. A one-vector macroblock gives its vector, a two-field-vector macroblock the average of its two vectors, ``(t + b + 1) >>> 1``, and a four-vector macroblock the median of its four block vectors per component, ``(sum - max - min) >>> 1``, with intra blocks as zero.

Reference field and intensity compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``mc_`` words of intra macroblocks and intra blocks refer to no field. For every other word, ``ref_field`` is the parity of the field that the vector refers to: in field pictures the picture's parity, inverted when ``ref_opp`` is 1 (direct vectors take the picture's parity); for a two-field-vector macroblock the field of the vector; otherwise 0. Forward vectors of P and B pictures use the intensity-compensation set of that field (``INTCOMP_TOP`` for 0, ``INTCOMP_BOTTOM`` for 1). When the set is enabled, ``ic_scale`` is LUMSCALE + 32 and ``ic_shift`` is LUMSHIFT. Otherwise, and for backward vectors, ``ic_scale`` is 64 and ``ic_shift`` is 0.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - job
   * - ``olmv_regs``
     - ``hclk``
     - AHB-Lite slave, next parameter set, start, status, interrupt
   * - ``olmv_param_cdc``
     - both
     - start and done handshakes, and the status levels, between the domains
   * - ``olmv_sequencer``
     - ``clk``
     - pending and active parameter sets, picture start and done, edge-enable queue
   * - ``olmv_hdr_unpack``
     - ``clk``
     - ``ed_`` intake: headers, differentials and hybrid bits
   * - ``olmv_mv_pred``
     - ``clk``
     - candidates, scaling, averaging, median, pullback, hybrid test and request, differential add with wrap, forward and backward
   * - ``olmv_above_store``
     - ``clk``
     - above vectors (AVF, AVB) and above flags (FL), with the above-left and above columns in registers
   * - ``olmv_direct``
     - ``clk``
     - colocated store (CO), direct scaling, anchor words on ``dma_anc_``
   * - ``olmv_ref_sel``
     - ``clk``
     - reference field, intensity compensation, ``mc_`` words
   * - ``olmv_staging``
     - ``clk``
     - ``it_`` intake into the staging macros S0 and S1, two 128-word slots a macro, write grant, reads ahead of writes
   * - ``olmv_rowbuf``
     - ``clk``
     - row buffer of one component pair, two 512x64 banks behind one registered read (luma and chroma instances)
   * - ``olmv_edge_filter``
     - ``clk``
     - streaming filter: pool of six row registers, ``LINES`` filter lanes, row-buffer stores, ``rc_`` output, staging grant
   * - ``olmv_edge_walk``
     - ``clk``
     - walk through the windows, components, lines and words of a picture (three instances in the edge filter)
   * - ``olmv_sram_512x64``, ``olmv_sram_256x64``, ``olmv_sram_256x32``
     - ``clk``
     - macro wrappers
   * - ``olmv_clock_gate``
     - any
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``
   * - ``olmv_sync``, ``olmv_reset_sync``
     - any
     - two-stage synchronizer, reset synchronizer with ``test_mode`` bypass

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The sequencer drives the active parameter set to every core unit as registered signals that are stable while ``pic_active`` is high. ``pic_start`` is high for the first cycle of each picture.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``pic_start``, ``pic_active``
     - 1, 1
     - sequencer
     - picture start pulse and active level
   * - ``p_width``, ``p_height``
     - 7, 7
     - sequencer
     - ``PIC_SIZE``
   * - ``p_type``, ``p_coding``, ``p_parity``
     - 2, 2, 1
     - sequencer
     - ``PIC_MODE``
   * - ``p_pquant``, ``p_condover``, ``p_mvrange``
     - 5, 2, 2
     - sequencer
     - ``QUANT``
   * - ``p_scale_opp``, ``p_scale_same``
     - 10, 10
     - sequencer
     - ``FIELD_SCALE``
   * - ``p_bfraction``
     - 9
     - sequencer
     - ``BFRACTION``
   * - ``p_ic_top``, ``p_ic_bottom``
     - 17, 17
     - sequencer
     - ``INTCOMP_TOP[16:0]``, ``INTCOMP_BOTTOM[16:0]``
   * - ``ee_valid``, ``ee_ready``, ``ee_data``
     - 1, 1, 10
     - vector pipeline, sequencer
     - edge enables of one macroblock into the four-entry queue
   * - ``fe_valid``, ``fe_ready``, ``fe_data``
     - 1, 1, 10
     - sequencer, edge filter
     - the queue's head, taken when the first line of window ``c`` (``c`` < ``W``) is complete
   * - ``stage_read_valid``, ``stage_read_ready``
     - 1, 1
     - edge filter, staging
     - staging read request, taken on an edge where both are high
   * - ``stage_read_bank``, ``stage_read_slot``, ``stage_read_address``
     - 1, 1, 7
     - edge filter
     - macro (0 for S0), slot and word within the macroblock (0 to 95) of the request, held while it waits
   * - ``stage_read_data``
     - 64
     - staging
     - the word read, written into its row of the pool four cycles after its request was taken
   * - ``stage_grant``
     - 1
     - edge filter
     - pulse: the first staging read of a window that holds a macroblock (``c`` < ``W``), other than the picture's first window, has been taken
   * - ``vec_done``
     - 1
     - vector pipeline
     - pulse: every ``mc_`` and ``dma_anc_`` word of the picture has left and every ``dma_col_`` word has been taken
   * - ``smp_done``
     - 1
     - edge filter
     - pulse: the ``rc_last`` word has left

The edge-enable word is, from bit 0: ``v_left[0]``, ``v_left[1]``, ``v_left_c``, ``v_int[0]``, ``v_int[1]``, ``h_int[0]``, ``h_int[1]``, ``h_top[0]``, ``h_top[1]``, ``h_top_c``.

Sample pipeline
---------------

The ``it_`` words of a macroblock arrive in the order in which its rows leave: luma rows 0 to 15 with four words a row, then Cb and Cr rows 0 to 7 with two words a row. The staging macros keep each macroblock until its last word column has been read. The edge filter reads every window row by row in the output order and holds only the rows that an edge still needs, so no register holds a whole window.

Staging
~~~~~~~

Each staging macro holds two macroblocks, one in each 128-word slot. Macroblock ``n`` of the picture, counted in raster order (``n = rW + c``), is written to S0 when ``n`` is even and to S1 when it is odd, in slot ``(n div 2) mod 2``, at address ``slot * 128 + word``. The words keep the ``it_`` order, so luma takes words 0 to 63, Cb words 64 to 79 and Cr words 80 to 95.

Macroblocks 0 and 1 may be written from ``pic_start``. A later macroblock ``n + 1`` may be written only once the edge filter has taken the first staging read of the window of macroblock ``n``, which the filter signals with ``stage_grant``. ``it_`` therefore runs at most one macroblock ahead of the filter's window. The grant of macroblock ``m`` frees the slot of macroblock ``m - 4``, and every read of that macroblock has been taken by then. Reads are taken in order, and macroblock ``m - 4`` is last read as the held column of the window of macroblock ``m - 3``, or of the closing window of its row, which both come before the window of macroblock ``m - 1``. A refill therefore never writes a slot that can still be read.

A read names the macro, the slot and the word. It is taken only once its word has been written, which is when the slot is full, or is being filled and its write pointer has passed the word. Until then the read waits in the filter's request register. A read always takes the macro ahead of a write in the same cycle, the held-column read included. The write then waits a cycle, the three-word skid FIFO behind the ``it_`` input register takes the next words, and the registered ``it_ready`` falls when the FIFO is full. ``it_ready`` also stops after the last word of the picture.

A staging read is taken into the address register at edge 0. The macro reads at edge 1, the capture register of that macro takes the word at edge 2, and the macro mux and the output register take it at edge 3. The filter writes the word into its row of the pool at edge 4, four cycles after the take.

Streaming filter
~~~~~~~~~~~~~~~~

The filter works through the windows of the output order, ``c = 0`` to ``W`` in each macroblock row, and in each window through luma, Cb and Cr. A component is read line by line, where line ``k`` is row ``k - 2``. Luma has lines 0 to 17 (rows -2 to 15) and chroma lines 0 to 9 (rows -2 to 7), and the first macroblock row has no lines 0 and 1. A line holds the window's word columns. Word 0 is the held column, which is word column ``4c-1`` (luma) or ``2c-1`` (chroma) and belongs to macroblock ``c-1``. Words 1 to 3 (luma) or word 1 (chroma) are word columns ``4c`` to ``4c+2`` or ``2c`` of macroblock ``c``. Window 0 has no word 0, and the closing window has word 0 only.

Lines 0 and 1 are read from the row buffer and the other lines from staging, at these words of the macroblock:

.. list-table::
   :header-rows: 1

   * - word of the line
     - macroblock
     - luma staging word
     - chroma staging word
   * - 0, held column
     - ``c-1``
     - ``row * 4 + 3``
     - ``64 + 16 * cr + row * 2 + 1``
   * - 1 to 3 (luma), 1 (chroma)
     - ``c``
     - ``row * 4 + word - 1``
     - ``64 + 16 * cr + row * 2``

``cr`` is 1 for Cr and 0 for Cb. The read walker keeps ``n mod 4`` of the window's macroblock in a counter that advances from window ``c`` to ``c+1`` and stays from the closing window ``(r, W)`` to ``(r+1, 0)``. Its bit 0 selects the macro and its bit 1 the slot, and the held column takes the values of macroblock ``c-1``.

The filter holds six row registers of four words, which form one pool used in stream order, across components and windows. A line is assembled in the next free row of the pool, the row under assembly, which is taken when the line's first read is issued. Each read lands straight in that row at its word position, so several lines can be under assembly at once. Once the line is complete, the same row serves as a row of the four-row delay line until it leaves. The pool size was chosen from RTL simulations of the workload run during the design (not kept in the run table). With a separate row under assembly ahead of the four-row delay line the interval was 198 cycles a macroblock, because the reads of a line could not run ahead of the move of the line before. A pool of four rows gave 192 cycles and a pool of five gave 180, before chroma lines were paired. Release 1.1 had five rows. The sixth lets the reads run one line further while a horizontal edge holds four rows, which pictures one macroblock wide need (section Narrow pictures).

A chroma line has only two words, and a row of its own would be held for the whole latency of the line and then drain in two cycles. A pair of chroma lines therefore shares one row, the even line in words 0 and 1 and the odd line in words 2 and 3. In window 0 a pair takes words 1 and 3, and in the closing window words 0 and 2. A pair leaves as its even line and then its odd line, each in word order. In a middle window a luma row and a chroma pair each leave in four cycles. A luma row leaves in three cycles in window 0 and in one in the closing window, and a chroma pair in two in both. Every write into the pool is by sample, so a landing word and a vertical result never overwrite each other.

A word from either source lands four cycles after its request is accepted, through one pipeline of word tags, so two words never land in one cycle. A line is complete in the cycle after its last word lands. Its vertical edges are issued in that cycle with operands from its row, pass through the operand, partial-sum and result registers of the lanes, and are written back into the row from the result registers. Rows -2 and -1 carry no vertical edges, because the macroblock row above smoothed them before it stored them. Nor do the lines of the closing window, which hold no column of macroblock ``c``, or the chroma lines of window 0, whose only vertical edge would be the left one. These lines skip the lanes and are final once they are complete.

The luma left edge takes samples 2 to 5 of the line (samples 2 and 3 of the held column, 0 and 1 of the first column) on lane 0, and the inner luma edge takes samples 10 to 13 on lane 1. The chroma left edges of a pair are issued together once its odd line is complete, the even line's samples 2 to 5 on lane 0 and the odd line's samples 10 to 13 on lane 1.

A horizontal edge is armed when the second row below it (row 1 for a top edge, row 9 for the inner luma edge) is complete, and it starts once that row's vertical results are written. Its rows are then the last four rows of the pool for luma, ending at that row, and for chroma the last two, each a pair of chroma lines. Each sample column ``j`` of the window (0 to 15 for luma, 0 to 7 for chroma) is one line of the edge. In step ``s`` lane ``l`` takes column ``s * LINES + l``, and its tap ``t`` is row ``t`` of the edge counted from the top. An edge steps over the window's own columns only. A luma edge takes ``ceil(16 / LINES)`` steps and a chroma edge ``ceil(8 / LINES)``, so 8 and 4 at ``LINES`` = 2, except that window 0, which holds no column 0 to 3, starts at step ``floor(4 / LINES)``, and the closing window, which holds columns 0 to 3 only, ends after ``ceil(4 / LINES)`` steps. At ``LINES`` = 2 window 0 thus takes 6 and 2 steps and the closing window 2 and 2. The vertical edges of a complete line take the lanes ahead of a step, which then waits a cycle. The rows of an edge are known by line number: luma lines 0 to 3 (when ``r`` > 0) and 8 to 11, and chroma lines 0 to 3 (when ``r`` > 0). Top edges are not armed when ``r`` = 0. An edge whose columns are all disabled still runs its steps and holds its rows. The column enables of an edge are latched with it when it is armed, because the line walker can reach the next window before the edge is done.

At the first line of every window the current enables move to the held register, and the enables of macroblock ``c`` are taken from the head of the edge-enable queue when that line is complete and ``c`` < ``W``. The vertical edges of that first line take their enables from the queue head register directly, since the registered copy is written in the same cycle. An edge of the window is filtered where its enable holds:

.. list-table::
   :header-rows: 1

   * - edge
     - part of the window
     - enable
   * - luma top or inner
     - columns 0 to 3
     - ``h_top[1]`` or ``h_int[1]`` of macroblock ``c-1``, and ``c`` > 0
   * - luma top or inner
     - columns 4 to 11
     - ``h_top[0]`` or ``h_int[0]`` of macroblock ``c``, and ``c`` < ``W``
   * - luma top or inner
     - columns 12 to 15
     - ``h_top[1]`` or ``h_int[1]`` of macroblock ``c``, and ``c`` < ``W``
   * - chroma top
     - columns 0 to 3
     - ``h_top_c`` of macroblock ``c-1``, and ``c`` > 0
   * - chroma top
     - columns 4 to 7
     - ``h_top_c`` of macroblock ``c``, and ``c`` < ``W``
   * - luma left
     - rows 0 to 7, rows 8 to 15
     - ``v_left[0]``, ``v_left[1]`` of macroblock ``c``, and 0 < ``c`` < ``W``
   * - luma inner vertical
     - rows 0 to 7, rows 8 to 15
     - ``v_int[0]``, ``v_int[1]`` of macroblock ``c``, and ``c`` < ``W``
   * - chroma left
     - rows 0 to 7
     - ``v_left_c`` of macroblock ``c``, and 0 < ``c`` < ``W``

The head row of the pool leaves once it is final, which is when it is filled, its vertical results are written and, if it is one of the rows of an edge, the edge's last result is written. It leaves a word a cycle, and each word goes from the head row straight into the ``rc_`` output register or a row-buffer store register, with no stage between. Luma rows 14 and 15 and chroma rows 6 and 7 go into the row buffer in every macroblock row but the last. All other rows go out on ``rc_``. The row is free once its last word has left.

A line's reads are issued in order, one a cycle, from one request register, in which a staging read can wait. The first read of a luma line or of an even chroma line takes the next free row of the pool and waits while all six rows are taken. The first read of window ``c`` (``c`` < ``W``) also waits until the enables of macroblock ``c`` have reached the filter, so the ``ed_`` words of a macroblock must not wait for the ``it_`` words of a later one (interface, section Requests that meet).

Three instances of one walker (``olmv_edge_walk``) follow the stream. The read walker issues the reads, the line walker follows the lines as they complete, and the leave walker follows the words that leave the head row. Each steps through the windows (``r``, and ``c`` = 0 to ``W``), the components, the lines and the words in the same order.

Row-buffer order
~~~~~~~~~~~~~~~~

Every read of rows -2 and -1 of a window from a row buffer is taken before the window's first store into that buffer. The luma and chroma row buffers are separate macro pairs, each with its own port. A window reads luma rows -2 and -1 first, and it stores luma rows 14 and 15 as they leave the pool. Its chroma reads come later in the stream, Cb rows -2 and -1 first, then Cr rows -2 and -1 after the Cb rows. A Cb store waits until the read walker has passed Cr line 1 of the same window, which holds at once in the first macroblock row, where rows -2 and -1 are not read. Each read therefore returns the samples that the macroblock row above stored, and a read and a write never meet on one buffer in one cycle. An assertion in ``olmv_rowbuf`` fails any simulation in which a read and a write meet on one bank.

Throughput
~~~~~~~~~~

A macroblock is 96 words on ``it_`` and, in a middle row, 96 words on ``rc_``, so both ports need 96 cycles a macroblock at one word a cycle. The filter issues at most one read a cycle, 112 in a middle window, of which 16 go to the row buffers and 96 to staging, and the head row sends one word a cycle to ``rc_`` or to a store register, 112 in a middle window. The floor is therefore 112 cycles a middle window and 96 in the first row.

In window ``c`` of a middle row, the macro of macroblock ``c-1`` serves its 32 held-column reads (16 luma, 8 Cb, 8 Cr) and the 96 writes of macroblock ``c+1``. The other macro serves the 64 reads of macroblock ``c`` (48 luma, 8 Cb, 8 Cr). No macro therefore has more than 128 accesses in a window. With ``it_`` two macroblocks ahead, the refill of macroblock ``c+2`` would land on the macro that serves the 64 reads of macroblock ``c``, 160 accesses a window (design review, row V1), which is why a macroblock waits for its grant. Because ``it_`` can never get further ahead, the same schedule returns after a stall on ``rc_``.

The edge work of a middle window is 96 lines, 32 luma and 16 chroma lines of vertical edges and as many of horizontal edges. The lanes are busy 16 cycles with the luma vertical edges (two lines a row), 8 with the chroma vertical edges (two lines a pair) and ``2 * ceil(16 / LINES) + 2 * ceil(8 / LINES)`` with the horizontal steps, 48 cycles a window at ``LINES`` = 2, which is the requirement's 96 / ``LINES``. The vertical edges use lanes 0 and 1 only, so 4 or 8 lanes would take 36 or 30 cycles, not 24 or 12. Those settings are not built.

The RTL simulation of the locked workload run gives these intervals:

.. list-table::
   :header-rows: 1

   * - ``LINES``
     - ``cycles_per_mb``, release 1.1
     - ``cycles_per_mb``, release 1.2
   * - 2
     - 169
     - 161
   * - 4
     - 162
     - not built
   * - 8
     - 159
     - not built

The interval meets the required 200 cycles, but it is well above the 129 cycles of release 1.0, which loaded the next window into registers while the current one drained. ``scripts/interval_probe.py`` sorts every cycle of the filter by what the head row of the pool and the read walker do (run r43). Summed over the pictures of the workload run at ``LINES`` = 2:

.. list-table::
   :header-rows: 1

   * - cycles of the workload run
     - release 1.1
     - release 1.2
   * - pictures, from the first ``it_`` word to the last ``rc_last``
     - 201,900
     - 193,060
   * - a word leaves the head row (115,200 on ``rc_``, 9,600 stores)
     - 124,800
     - 124,800
   * - head row waits for a horizontal edge
     - 57,472
     - 48,767
   * - head row waits for its vertical results
     - 18,742
     - 18,532
   * - head row not yet complete, or the pool empty
     - 901
     - 976
   * - read waits for a free row of the pool
     - 48,630
     - 24,885
   * - read waits for a staging word that ``it_`` has not yet written
     - 28,281
     - 43,221

The read rows count cycles in which the head row waits too. A staging macroblock takes 135 cycles on average from its first write to its last, since the held-column reads of its macro go first (release 1.1). A row is final about 17 cycles after the first read of its line, while a luma row of a middle window drains in four cycles and a chroma line in two, so the pool cannot cover that latency, and the refill from ``it_`` runs only one macroblock ahead. The interval is therefore set by the pool and by the refill supply, not by the lanes, and more lanes shorten only the horizontal steps. The sixth row halves the reads' waits for a row, and the refill takes most of what they gained. Half of the workload run's macroblocks lie in last rows, while a 1080i field is almost all middle rows. In release 1.1 a middle-row window took 174 cycles, before and after a stall of 2,000 cycles on ``rc_`` (run r30 record), so a field ran at about 174 cycles a macroblock, under the 200 required. That figure was not measured again on release 1.2. Two 1080i streams at 30 frames a second need one macroblock every 240 cycles.

Narrow pictures
~~~~~~~~~~~~~~~

Release 1.2 holds every further macroblock of a picture to 200 cycles whatever its shape, as release 1.0 did. ``scripts/interval_probe.py`` runs the testbench's ``small`` case (seed 9, port stalls held at zero) and takes each shape's mean span less that of the 1 x 1 pictures of its coding, over the macroblocks after the first. On release 1.1 a picture one macroblock wide took 263 cycles a further macroblock and a 2 x 2 picture 202 (runs r33 and r43).

Every window of a picture one macroblock wide is window 0 or a closing window, so each macroblock row runs 36 luma lines and 20 chroma pairs for 112 words, against 18 lines and 10 pairs for 112 words in a middle window of a wide picture. Each line takes a row of the pool, and in release 1.1 three things held those rows beyond their words. Every horizontal edge ran all its steps, 8 for luma, where window 0 holds 12 columns and the closing window 4, and held its four rows for every step. Lines with no vertical edge still passed through the three lane stages with every enable low. And while an edge held four of the five rows, the reads stopped until the edge's last result, and the next line arrived only after the read latency of about 10 cycles. In the 1 x 3 picture the head row waited for an edge in 320 of 772 cycles and the reads for a row in 348.

Release 1.2 therefore steps an edge over the window's own columns, lets lines without a vertical edge skip the lanes, and adds the sixth row. Measured one at a time on the ``small`` case (run r43):

.. list-table::
   :header-rows: 1

   * - RTL
     - 1 x 3
     - 2 x 2
     - 3 x 1
     - workload
   * - release 1.1
     - 263
     - 202
     - 165
     - 169
   * - no lane pass for the closing window's lines
     - 241
     - 195
     - 164
     - not run
   * - and none for chroma in window 0, with steps over the window's own columns
     - 208
     - 185
     - 164
     - 168
   * - and the sixth row (release 1.2)
     - 192
     - 177
     - 165
     - 161

Pictures two macroblocks wide and taller than two are not in the ``small`` case and were not measured.

Vector pipeline
---------------

The header intake queues ``ed_`` words for the predictor, which resolves the vectors of a macroblock one at a time. A vector is issued with its candidates from the left-macroblock registers, the current macroblock's own blocks and the above-store registers. The median is registered, then pullback and the three wrapped sums (predictor, ``A`` and ``B`` plus the differential) are computed side by side and the chosen sum is registered as the vector. In interlaced frame pictures, which have neither hybrid prediction nor field scaling, a block of a four-vector macroblock is issued as soon as the previous block's vector is registered, so the left-neighbour recurrence closes in two cycles there. In progressive and field P pictures it does not, and the requirement of a two-cycle loop is missed in them. Every differential of a P picture other than an interlaced frame picture is followed by its hybrid-bit request, and no ``ed_`` word can follow until the request has been taken, so the hybrid test, the request and the return of the next differential through ``ed_`` lie inside the recurrence. A block then takes 7 cycles in a progressive picture and 10 in a field picture, where the three scaling stages below are inside it too, and one cycle more when it needs a hybrid bit (run r49).

Field scaling takes three registered stages of its own ahead of the median, and only in field pictures, because a 16 by 10 bit product ahead of the median needed 12.2 ns (a synthesis trial during the RTL design, not kept in the run table). The factor is split at bit 5 into two partial products, which the third stage adds. Each candidate has its own factor register, and an unscaled candidate gets the factor 256. The hybrid tests take a stage after the sums, and only in P pictures, where the request round trip sets the pace in any case. Counted at the ports from the edge that takes its header on ``ed_`` to the edge that takes its last ``mc_`` word, with every ready high and a decoder that answers each request at the next edge, a four-vector P macroblock takes 31 cycles in a progressive picture, 43 in a field picture and 15 in an interlaced frame picture, and 38 and 50 cycles with four hybrid round trips (run r49, ``scripts/vector_probe.py``). The macroblock position flags and every decode of the picture parameters are registers, loaded one cycle after ``pic_start``, since the active set changes only while the vector side is idle. The vector side averages 8.5 to 17.2 cycles a macroblock on the workload (RTL simulation during the design, not kept in the run table), far inside the 170 or so that the sample side takes.

The above store reads column ``c+1`` of AVF, AVB and FL once for each macroblock and writes column ``c`` after that read. The above-left and above columns are kept in registers from the two previous reads, because the previous macroblock has already rewritten its column (design review R6). FL holds, from bit 0, the intra bits of Y2, Y3 and chroma, overlap on, the two-field-vector flag and the forward polarity of Y2 and Y3 and the backward polarity. Backward vectors are the same in every block of a B macroblock.

Memories
--------

Every macro is single-port. A read goes from ``A_DOUT`` straight into a capture register, because the macros read in 6.4 to 6.7 ns at the slow corner against an 8.51 ns period. Only the accessed macro gets ``A_MEN``. ``A_DLY`` is tied high, the bit mask is all ones and the BIST inputs are tied low. The single-port 1024x64 macro of the earlier release is withdrawn, and the flow's setup removes it from its macro list.

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - type
     - contents
     - address
     - bank select
   * - L0, L1
     - ``u_rowbuf_luma.u_bank0``, ``u_bank1``
     - 512x64
     - luma rows 14 and 15 of the macroblock row above, four samples a word
     - word column (0 to 479)
     - sample row within the pair (row 14 in L0)
   * - C0, C1
     - ``u_rowbuf_chroma.u_bank0``, ``u_bank1``
     - 512x64
     - chroma rows 6 and 7 of Cb and Cr
     - component * 256 + word column (0 to 239, 256 to 495)
     - sample row within the pair (row 6 in C0)
   * - AVF, AVB
     - ``u_above_store.u_fwd``, ``u_bwd``
     - 256x64
     - forward and backward vectors of the four luma blocks of each column of the row above, blocks 0 and 1 in word 0, blocks 2 and 3 in word 1
     - column * 2 + word (0 to 239)
     - none
   * - FL
     - ``u_above_store.u_flags``
     - 256x32
     - intra bits of Y2, Y3 and chroma, overlap, vector mode, field flag and polarity bits of each column of the row above
     - column
     - none
   * - CO
     - ``u_direct.u_colocated``
     - 256x64
     - colocated words of the current and the next macroblock row
     - row parity * 128 + column
     - address bit 7 selects the ping-pong half
   * - S0, S1
     - ``u_staging.u_bank0``, ``u_bank1``
     - 256x64
     - two macroblocks of inverse-transform samples each, one a 128-word slot
     - slot * 128 + word within the macroblock (0 to 95, 128 to 223)
     - macroblock index, even to S0

A row-buffer read is registered over three edges: the address register at edge 0, the macro at edge 1, a capture register for each bank at edge 2, then the bank mux and the output register on the filter side of the pocket at edge 3. A row-buffer word therefore reaches the edge filter three cycles after its address, and the bank mux never sits in the macro's own cycle. An assertion in ``olmv_rowbuf`` checks the latency in every simulation.

Clocks and resets
-----------------

``clk`` drives every core register and the ten macros. ``hclk`` drives the AHB slave and the next parameter set. The two clocks are asynchronous, but every crossing keeps a maximum-delay bound in both modes, so the constraints declare no clock groups.

``rst_n`` resets the core domain through ``olmv_reset_sync`` (asynchronous assertion, release after two ``clk`` edges). ``hresetn`` is released synchronously to ``hclk`` outside the block and is used directly, so that a transfer in the first cycle after its release is served. Each domain sees the other's reset pin through an ``olmv_sync`` (two stages, no reset), so both the assertion and the release of the other reset arrive synchronously. The seen reset first blocks captures and then clears the local end of each handshake on a clock edge. A plain synchronizer is used here in place of a reset synchronizer because a reset that asserts asynchronously in a running domain would change the handshake state while live registers sample it.

The start and done hand-offs are four-phase request and acknowledge handshakes. A reset only ever lowers a request, so it can never look like a new one. After its own reset, the acknowledging side waits until it has seen the request low before it accepts another. The next-set words have no reset and are held stable while a start is in flight. The core captures them into its pending set only on a request seen through the synchronizer. The core-in-reset, core-busy and orphan levels cross to ``hclk`` through ``olmv_sync``.

Scan
----

Full scan is inserted by the flow after synthesis: every flip-flop is replaced by its scan equivalent and stitched into eight chains, seven on ``clk`` and one on ``hclk``, so that no chain mixes the clocks. No chain ends on the first stage of a synchronizer. In ``shift`` both clocks run at 25 MHz from their own ports, ``scan_en`` and ``test_mode`` are 1, and ``test_mode`` bypasses the reset synchronizer. Clock gates are ``sg13g2_slgcp_1`` cells in ``olmv_clock_gate``, with the test enable on ``scan_en``, on every register group with a load enable.

The chains are stitched by location after a rough placement. The registers of each clock are cut into strips of equal count from west to east, one strip a chain, and a chain runs north through the west half of its strip and back south through the east half, so that it starts and ends near the scan pins on the south edge. The chain lengths follow from the register count of the streaming filter and are given by the flow's scan report. A full shift takes as many cycles as the longest chain holds registers. A register without a reset ties its reset pin high. The flow would give every such pin a tie cell of its own, so the loads within each 50 um tile share one tie cell, up to the fanout limit of 8.

Clock trees
-----------

``clk`` and ``hclk`` each get a buffered tree with leaf clusters of at most eight sinks and buffers every 200 um, within IHP's fanout limit of 8. At that fanout the 6,910 ``clk`` registers need six or seven cells from the root: three levels above the 181 clock gates, the gate, and two or three levels below it. The tree builder splits two ways at each level and leaves about four registers on a leaf, and delay buffers hold the ungated registers back to the latest gated branch, so a register lies 13 to 21 cells below the pin (run r47). ``clk`` is therefore fed from a ``sg13g2_buf_16`` at its pin, since the constraints' ``sg13g2_buf_2`` took 0.9 ns through the long wire to the first tree buffer, and the clustered leaves use ``sg13g2_buf_8`` below a ``sg13g2_buf_16`` root. On the tree database of the frozen floorplan this gives 2.99 to 3.71 ns of insertion at the slow corner and 0.726 ns of register skew, against 3.29 to 4.07 ns and 0.781 ns with the tree builder's defaults and 3.97 to 5.07 ns and 1.098 ns on release 1.1's tree (run r47). The clock gates are sinks of the root tree and drive subtrees of their own. The macros are clocked about 0.9 ns ahead of the registers at the slow corner. A macro input needs up to 1.38 ns of address hold and 1.22 ns of data hold there at a 0.6 ns clock slew, and 0.94 ns and 1.08 ns at the 0.1 ns slew of a lead buffer beside the pin (design review, row F13), and a read takes most of the cycle, so the lead takes time from the address and write paths into a macro and gives it to the read and to the input hold. After the tree is built, each macro's clock pin therefore leaves its leaf for a buffer of its own, driven from the first tree level that is at least 0.9 ns ahead of the mean register arrival. A branch that the tree builder leaves with more than eight loads is split behind buffers of its own. Setup and hold are then repaired on the built tree, with the constraints read again so that the port budgets follow the mean arrival.

The tree builder spreads the few registers of some gated clocks over one leaf across the core, and balances gated subtrees only coarsely. The repair on the routed database therefore finishes the trees before it repairs timing. A register or gate clock pin over 0.17 ns of slew at the slow corner gets a buffer of its own near it, shared with the pins of its leaf within 100 um, since the typical slew of the routed clock pins is at most 0.82 times the slow one and the limit is 150 ps at the typical corner. The buffer is fed from the leaf buffer's input, so that it takes that buffer's place in the path, and moves with the leaf buffer behind the chain of an early leaf (below). Hung on the leaf net itself, as it was for early leaves before, its input added a stub of wire that raised three pins of one leaf to 173 ps at the typical corner (trial r38). A leaf of scan flip-flops that clocks a register more than 0.50 ns before the latest register, and which drives no clock gate and no macro, gets a chain of cells ahead of its leaf buffer: one to three ``sg13g2_buf_2``, or a delay cell (``sg13g2_dlygate4sd1_1``, ``sd2`` or ``sd3``) followed by one or two of them, so that the leaf buffer sees a sharp edge. Delay cells add more than their table delay once their slow edge reaches a large leaf buffer (trial r36), so each chain is chosen by measurement (``flow/skew_plan.tcl``): in a session of its own at the slow corner, the routed database's extracted arrivals are taken as the base, the chains and the slew buffers are inserted, and each register's arrival is that base plus the change that the edits make to it under placement parasitics. A leaf steps one chain longer while its earliest register is below the window and one shorter, for good, once its latest register passes 0.03 ns before the latest register of the block; the steps end when no leaf moves. The eco stage then inserts the same slew buffers and chains. The changed nets are routed and extracted before the timing repair reads them, and a clock pin still over 0.17 ns on that extraction gets a slew buffer of its own once more, since rerouting can lengthen a tree net (run r37, where one such pin reached 155.74 ps at the typical corner). In runs r39 and r40 this second pass gave three pins of that net a buffer each, and the worst clock pin read 127.7 ps at the typical corner at sign-off.

On the final database of run r29, with the sign-off extraction, the lead is 0.845 ns (AVF) to 1.110 ns (L1) at the slow corner and 0.355 to 0.475 ns at the fast corner (``scripts/clock_tree.py``). AVF falls short of 0.9 ns because its lead buffer hangs on a tree net that runs round the macro (design review, row F15), so the plan takes the lead as measured, 0.85 to 1.11 ns at the slow corner. With it every macro keeps at least 3.06 ns of setup and 0.664 ns of hold at its inputs and 1.68 ns of setup on its read paths at the slow corner, and 6.30 ns, 0.227 ns and 5.87 ns at the fast corner (``scripts/macro_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - lead (ns)
     - input setup (ns)
     - input hold (ns)
     - read setup (ns)
   * - slow
     - 0.845 (AVF) to 1.110 (L1)
     - 3.061 (AVF) to 5.787 (C0, C1)
     - 0.664 (AVF) to 0.915 (L1)
     - 1.678 (C1) to 3.122 (AVB)
   * - fast
     - 0.355 (AVF) to 0.475 (L1)
     - 6.302 (AVF) to 7.207 (C0)
     - 0.227 (AVF) to 0.381 (L1)
     - 5.873 (C1) to 6.419 (AVB)

Register skew on ``clk`` is 0.641 ns at the slow corner and 0.305 ns at the fast corner on the same database, against the 0.64 ns that the tree database of run r08 gave. On the final database of release 1.1 (run r40), with the sign-off extraction, the lead is 1.045 ns (S0) to 1.321 ns (CO) at the slow corner and 0.413 ns (S0) to 0.558 ns (CO) at the fast, every macro input keeps at least 3.445 ns of setup and 0.627 ns of hold at the slow corner and 0.216 ns of hold at the fast, and every read path 2.007 ns of setup at the slow corner (``scripts/macro_slack.tcl``), and the register skew is 0.585 ns at the slow corner and 0.335 ns at the fast, after the measured skew chains. On the final database of release 1.2 (run r48), on the outline of 2665 x 1777 um with the tree of run r47, the lead is 0.853 ns (AVB) to 1.185 ns (FL) at the slow corner and 0.326 to 0.486 ns at the fast, every macro input keeps at least 3.904 ns of setup and 0.546 ns of hold at the slow corner and 0.132 ns of hold at the fast, every read path 1.981 ns of setup at the slow corner, and the register skew is 0.637 ns at the slow corner and 0.284 ns at the fast, with 2.577 to 3.215 ns of insertion at the slow corner.

Size
----

The block was estimated at about 30,000 placed cells. Release 1.0 at ``LINES`` = 2, the lowest setting, places about 89,000 (88,916 in the final database of run r11, without fill), of which 13,656 are flip-flops, 21,770 buffers of every kind and 535 clock gates. Its synthesis in run r21 gives 65,396 logic cells, buffers and ties aside. Its edge filter holds 9,315 of the 13,656 flip-flops, 7,168 of them in a window of 112 words that the streaming filter replaces. The planned size of the synthesized logic is 60,000 cells, which the ``size`` check holds to 1.5 times. Release 1.0 misses the estimate by about three times, and neither padding nor a cut in function is used to move the count.

The streaming filter's flip-flops are derived from the RTL by register group:

.. list-table::
   :header-rows: 1

   * - register group
     - contents
     - flip-flops at ``LINES`` = 2
   * - row pool
     - six rows of four words
     - 1,536
   * - lanes
     - a lane's operands (4 x 16), partial sums (8 x 19) and results (4 x 16), 280 a lane
     - 560
   * - ``rc_`` port register
     - data (64), component (2), row (11), word (9), last and valid
     - 88
   * - row-buffer store registers
     - luma and chroma, each 64 data bits, bank, address (9) and valid
     - 150
   * - request and tag registers
     - the request register of every source (41) and four stages of word tags (4 x 9)
     - 77
   * - walkers
     - row, column, component, line and word of the three walkers, less the outputs that a walker leaves unused
     - about 75
   * - control
     - edge enables, pool and edge state, lane control, picture size
     - about 140
   * - edge filter
     -
     - about 2,630

Each further lane adds 280 and four bits of lane control. The first synthesis of the streaming filter (run r30), with five rows, gave 2,362 flip-flops in the edge filter and 6,802 in the block, against 9,315 and 13,656 in release 1.0 (run r11). With the sixth row the synthesis of release 1.2 gives 2,613 in the edge filter, 7,053 in the block and 47,755 logic cells, buffers and ties aside. The table below is release 1.1's. The counts at the three settings of ``LINES`` are:

.. list-table::
   :header-rows: 1

   * - ``LINES``
     - logic cells, buffers and ties aside
     - flip-flops
     - cell area without buffers (um2)
   * - 2
     - 46,200
     - 6,802
     - 695,002
   * - 4
     - 51,436
     - 7,366
     - 766,077
   * - 8
     - 60,313
     - 8,498
     - 889,883

``LINES`` = 2 is the setting nearest the estimate and is the one built. The planned size of the synthesized logic stays at 60,000 cells, which the ``size`` check holds to 1.5 times. The estimate of about 30,000 placed cells is still missed, by about 1.5 times in synthesis, and neither padding nor a cut in function is used to move the count.

The release runs of releases 1.1 and 1.2 (runs r40 and r48, every stage built from an empty build folder) give these figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run r29)
     - release 1.1 (run r40)
     - release 1.2 (run r48)
   * - placed cells
     - 91,716
     - 61,844
     - 61,681
   * - flip-flops
     - 13,825
     - 6,791
     - 7,053
   * - cell area (um2)
     - 1,791,174
     - 1,042,021
     - 1,032,833
   * - die (bounding box)
     - 2988 x 1992 um
     - 2697 x 1798 um
     - 2665 x 1777 um
   * - utilization over the core of the L
     - 52.0% at the floorplan
     - 50.1% at the floorplan, 56.6% final
     - 52.0% at the floorplan, 57.8% final
   * - ``clk`` insertion, slow corner
     - 3.99 to 4.63 ns
     - 3.759 to 4.344 ns
     - 2.577 to 3.215 ns
   * - ``clk`` insertion, fast corner
     - not on record
     - 1.594 to 1.929 ns
     - 1.155 to 1.439 ns
   * - register skew, slow corner
     - 0.641 ns
     - 0.585 ns
     - 0.637 ns
   * - worst setup and hold slack
     - +0.377 and +0.017 ns
     - +0.122 and +0.025 ns
     - +0.145 and +0.023 ns
   * - power on the workload
     - 84.1 mW
     - 39.1 mW
     - 37.1 mW
   * - ``cycles_per_mb``
     - 129
     - 169
     - 161

Floorplan
---------

The outline is a 3:2 rectangle less its northeast corner, 40% of the width by 45% of the height, where the reconstruction and deblocking block sits. Utilization is counted over the core of the L, which is the L less the 17.5 um core margin, so the core area is ``(W - 35)(H - 35) - 0.4W * 0.45H``. Cells are counted with every flip-flop at the size of its scan equivalent and without synthesis buffers and tie cells, which placement replaces.

The outline of release 1.2 is set by utilization. At the RTL freeze of release 1.2 the netlist holds 818,351 um2 of cells, counted as above, and 1,115,801 um2 of macros. With the 17.5 um margin and the core snapped inward to the 0.48 um site and the 3.78 um row grid, 2665 x 1777 um is the box that fills the core of the L, 3,717,756 um2, to 52.0%, and its notch starts at x = 1599 um and y = 977 um. The box leaves these rooms for the macros:

.. list-table::
   :header-rows: 1

   * - place
     - room
     - needs
   * - east leg, under the notch
     - 937.44 um of rows
     - four 512x64 banks in one column: 4 x 191.34 + 5 um back to back, so two pockets of 83.54 um
   * - south edge
     - 2629.44 um of core
     - three macros of 784.48 um and 5 um between S1 and L0, which leaves 271.0 um between S0 and S1 for the 248 south pins, which need 238.1 um at two tracks of 0.48 um
   * - west leg, above the notch's floor
     - 1563.36 um of core width
     - one 784.48 um macro a row, since two with the 13.6 um gap of release 1.1 need 1582.56 um

Every macro stands against an edge of the core with its pin edge toward the logic that it serves, so that no net has to cross a macro. Over a macro only Metal5 and TopMetal1 are free, and both carry supply straps, so a net that crosses a macro detours or crowds those two layers. The placement follows the data flow of the sample pipeline: ``it_`` enters on the west edge at the staging banks, the edge filter reads them, reads and writes the row buffers, and sends its output out on ``rc_`` at the inner corner of the notch. The edge filter keeps the open middle of the south leg.

The staging banks face each other on the west edge, S0 in the southwest corner facing north and S1 above it facing south, and the ``it_`` pins stand at the west mouth of their pocket, beside the input register. The pocket opens east onto the edge filter. The row buffers stack on the east edge under the notch. L0 stands on the south edge and faces L1 across the luma pocket, and C0 stands back to back with L1 and faces C1, which is flush with the notch, across the chroma pocket. Each pocket holds both banks of one row buffer, with their capture registers and the bank multiplexer, and opens west onto the edge filter, so no row-buffer net has to cross a bank. The ``mc_``, ``dma_``, scan and test pins lie on the south edge between S0 and L0. Their port registers lie far from them, because the vector logic stays in the north leg beside its stores (design review F11).

The vector stores stand in three rows against the west edge of the north leg: AVB on the north edge facing south, AVF facing it across the vector channel with FL beside it at the notch edge, and CO back to back with AVF below it, facing south into the logic of the direct unit. The vector loop of the predictor, from the above-store registers to the operand registers of the median, stays in the channel and in the gap of 362 um between AVF and FL. Every macro is R0 or MX, so that its Metal4 supply pins stay upright.

.. list-table::
   :header-rows: 1

   * - macro
     - lower left (um)
     - orientation
     - pins face
   * - AVB
     - (17.76, 1638.92), flush with the northwest corner of the core
     - R0
     - south, into the vector channel
   * - AVF
     - (17.76, 1380.54), flush with the west edge
     - MX
     - north, into the vector channel
   * - FL
     - (1164.48, 1380.54), flush with the notch edge
     - MX
     - north, into the vector channel
   * - CO
     - (17.76, 1256.76), flush with the west edge, back to back with AVF
     - R0
     - south, onto the direct unit
   * - S0
     - (17.76, 18.90), flush with the southwest corner of the core
     - MX
     - north, into the staging pocket
   * - S1
     - (17.76, 300.24), flush with the west edge
     - R0
     - south, into the staging pocket
   * - L0
     - (1862.72, 18.90), flush with the southeast corner of the core
     - MX
     - north, into the luma pocket
   * - L1
     - (1862.72, 293.78), flush with the east edge
     - R0
     - south, into the luma pocket
   * - C0
     - (1862.72, 490.12), flush with the east edge
     - MX
     - north, into the chroma pocket
   * - C1
     - (1862.72, 765.00), flush with the east edge and the notch
     - R0
     - south, into the chroma pocket

Facing channels are 139.6 um (vectors), 162.56 um (staging) and 83.54 um (luma and chroma pockets). L1 and C0, and CO and AVF, stand 5.0 um apart back to back. Facing macros keep at least 82 um between them, in the floorplan check and in the flow's own checks. A row-buffer pocket holds both banks' capture registers and the bank multiplexer. In release 1.1's pockets of 91.1 um (run r40) the cells covered 40.9% (luma) and 44.8% (chroma) of the pocket after placement, and 50.7% and 56.3% after the clock tree and the repair at global routing, 40,242 um2 in the chroma pocket. Without the two 4 um halos at the pin edges, a pocket holds those cells at 70% when it is 82 um wide, and a narrower one pushes capture registers out of the pocket, away from their pins. The 83.54 um pockets of release 1.2 hold 56.7% and 61.6% after global routing (68.3% of the chroma pocket without its halos, run r46). Release 1.1 kept 90 um, which only its own outline could give. All three pockets are under 200 um and get soft blockages at their open mouths, where placement would otherwise crowd the routes into them.

The ``it_`` pins stand in the staging pocket's mouth, 5 um clear of each bank. The ``clk``, ``rst_n`` and ``ed_`` pins lie on the west edge above S1, and ``hclk``, ``hresetn`` and ``ahb_`` above them below CO. The 248 south pins spread over the 1040 um between S0 and L0, 10 um clear of each, and the ``rc_`` pins lie on both notch edges next to the inner corner.

Three arrangements were built to global routing on the frozen netlist and this outline, each with the vector stores in three rows (runs r44 to r46):

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement
     - placed WNS
     - overflow
     - wire
     - WNS at global routing, before and after its repair
   * - A (r44)
     - release 1.1's south leg: S0, S1 and L0 on the south edge, the column of four row banks with 83.54 um pockets
     - +0.042 ns
     - 0
     - 5,949,028 um
     - -0.696, +0.006 ns
   * - B (r45)
     - the chroma pair on the west edge above S0, the luma pair under the notch with a 91.1 um pocket
     - +0.012 ns
     - 0
     - 6,012,748 um
     - -0.919, +0.002 ns
   * - C (r46)
     - the staging banks as a facing pair on the west edge with ``it_`` at their mouth, the column as in A
     - +0.258 ns
     - 0
     - 5,737,586 um
     - -0.656, +0.006 ns

All three close, with no overflow and placed timing well within 5% of the period. In A and B the 248 south pins stood in the 271 um between S0 and S1, and their nets ran north in one band through the edge filter to the vector logic. C spreads them over the south edge and has the least wire and 12 setup endpoints at global routing, against 98 and 135, so the RTL and the outline were frozen with C.

Release 1.1's outline, 2697 x 1798 um, was the narrowest 3:2 box whose east leg held the column of four banks with 90 um pockets, and its starting utilization was 50.1%. Its south leg was chosen at global routing after six trials (runs r15 to r20), each of which took the traffic off a macro that the one before had made it cross, and its vector stores were drawn again once the wire parasitics were fitted to extraction (runs r22 to r24). In one stack facing two channels, the direct unit's multiplier joined CO's channel to the above stores' channel round the stack, with nets of 1.1 mm (-3.39 ns at global routing, run r22). With CO back to back under AVF in release 1.2, no path through the direct unit was among the failing endpoints at global routing in any of the three trials (runs r44 to r46).

Every macro keeps a placement halo of 10 um, and of 4 um at its pin edge, so that the capture registers can stand beside the pins while no cell is placed in a strip too narrow to route or to feed. Placement puts them there for the row buffers only (design review F9). Soft blockages keep global placement out of the ends of the channels. Global routing closes Metal2 and Metal4 over the macros, except for a 15 um band at each pin edge. The kit's abstracts block Metal1 and Metal3 there and leave narrow gaps between obstructions and supply pins on Metal2 and Metal4, which the global router would otherwise count as free tracks.

The power grid has Metal1 rails and TopMetal1 straps, 5 um wide at the 75.6 um pitch of the chip's TopMetal2 straps, which also carry the block's supply pins. Each macro gets a grid of 6 um Metal5 straps every 40 um across its Metal4 supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, joined to TopMetal1, so that a strap crosses the 38.8 um ``VDD!`` band at the pin edge in either orientation. TopMetal2 belongs to the chip grid and is never used.

Timing budgets
--------------

The constraints hold the specification's figures: ``clk`` at 8.51 ns with 0.26 ns setup uncertainty, ``hclk`` at 13.33 ns with 0.4 ns, 0.05 ns hold uncertainty on both, 5% early and late derates on cells and nets, ``sg13g2_buf_2`` drivers and 20 fF loads, and the port budgets of the interface document counted from the mean clock arrival at the registers. A register-to-register path on ``clk`` therefore has about 8.51 - 0.26 - 0.4 (setup and clock-to-output) less 5%, or 7.4 ns of logic and wire. An AHB output leaves from a register because 6.7 ns in, 6.7 ns out and 0.4 ns of uncertainty exceed the 13.33 ns period. Crossings, ``rst_n`` and the path from ``hresetn`` to the first stage of the fabric reset synchronizer are bounded by ``set_max_delay -ignore_clock_latency`` of 8.51 ns, with hold not checked, and there are no clock groups. ``hresetn`` otherwise takes the AHB-Lite budget, so recovery and removal are checked on the ``hclk`` registers that it resets. The test ports, which the specification does not budget, get 40% of their clock's period outside the block. Placed timing at the slow corner must come within 5% of the period (a worst slack of -0.43 ns on ``clk``) before routing starts.
