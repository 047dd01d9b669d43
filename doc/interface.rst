OLMV interface
==============

OLMV has two clock domains. The AHB-Lite slave and the next parameter set run on ``hclk`` (75 MHz). Everything else runs on ``clk`` (117.5 MHz). The clocks are asynchronous to each other. Either clock may run slower than its rated frequency, with ``hclk`` no faster than ``clk``. Every streaming port uses a valid/ready handshake on ``clk``: a word transfers on a rising edge of ``clk`` where both valid and ready are high. Every input is captured in a register and every output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 75 MHz
   * - ``hresetn``
     - in
     - 1
     -
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ed_valid``, ``ed_ready``, ``ed_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - macroblock headers, vector differentials and hybrid bits from the entropy decoder
   * - ``ed_hybrid_valid``, ``ed_hybrid_ready``, ``ed_hybrid_needed``
     - out, in, out
     - 1, 1, 1
     - ``clk``
     - hybrid-bit request to the entropy decoder
   * - ``it_valid``, ``it_ready``, ``it_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - inverse-transform samples
   * - ``rc_valid``, ``rc_ready``, ``rc_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - smoothed samples to reconstruction
   * - ``rc_comp``, ``rc_row``, ``rc_word``, ``rc_last``
     - out
     - 2, 11, 9, 1
     - ``clk``
     - sideband of ``rc_data``
   * - ``mc_valid``, ``mc_ready``, ``mc_data``
     - out, in, out
     - 1, 1, 96
     - ``clk``
     - vectors and reference descriptors to motion compensation
   * - ``dma_col_valid``, ``dma_col_ready``, ``dma_col_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - colocated vectors from the video DMA
   * - ``dma_anc_valid``, ``dma_anc_ready``, ``dma_anc_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - anchor vectors to the video DMA
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chain ends

Port timing
-----------

The figure for an interface binds both directions of its handshake. Minimum delays are 0 ns. Ports are driven by ``sg13g2_buf_2`` and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay (ns)
   * - ``ed_*``
     - ``clk``
     - 3.4
   * - ``it_*``
     - ``clk``
     - 3.8
   * - ``rc_*``
     - ``clk``
     - 3.0
   * - ``mc_*``
     - ``clk``
     - 4.3
   * - ``dma_*``
     - ``clk``
     - 4.6
   * - ``ahb_*``
     - ``hclk``
     - 6.7

Entropy decoder words
---------------------

Each ``ed_data`` word carries a tag in bits 63:60. Other bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - tag
     - word
     - fields
   * - 1
     - macroblock header
     - 1:0 ``mode`` (0 intra, 1 one vector, 2 four vectors, 3 two field vectors); 5:2 ``intra_mask`` (luma blocks Y0 to Y3, four-vector mode only); 6 ``chroma_intra`` (four-vector mode only); 7 ``overflag`` (OVERFLAGMB); 9:8 ``bdir`` (B pictures: 0 direct, 1 forward, 2 backward, 3 interpolated); 10 ``skipped``
   * - 2
     - vector differential
     - 15:0 ``dx``, 31:16 ``dy`` (signed, quarter sample); 32 ``ref_opp`` (field pictures: 1 selects the reference field of opposite parity)
   * - 3
     - hybrid bit
     - 0 ``hybridpred``

Every macroblock starts with its header. The differentials that follow it depend on the picture type and the header.

.. list-table::
   :header-rows: 1

   * - picture
     - header
     - vectors, in order
   * - I, BI
     - any
     - none (every block is intra)
   * - P
     - mode 0
     - none
   * - P
     - mode 1
     - one
   * - P
     - mode 2
     - one for each luma block whose ``intra_mask`` bit is 0, in block order
   * - P
     - mode 3 (interlaced frame only)
     - two: top field, then bottom field
   * - B
     - mode 0
     - none
   * - B
     - mode 1, 2 or 3
     - by ``bdir``: direct none, forward one, backward one, interpolated two (forward, then backward)

A skipped macroblock (``skipped`` = 1, mode other than 0) has the vectors of its mode, but no differential words follow, and each differential is taken as zero. A skipped four-vector macroblock has no intra blocks. In B pictures modes 2 and 3 are taken as mode 1.

``ed_`` takes the words of the next picture before it starts and holds them for it.

The hybrid-bit request
----------------------

In a P picture that is progressive or an interlaced field, the block sends exactly one request on ``ed_hybrid_*`` for each vector of each macroblock, in vector order, coded, zero and skipped alike. It is sent once the vector's differential has been received (for a skipped macroblock, once the header has been received and the earlier vectors resolved). ``ed_hybrid_needed`` is 1 where a HYBRIDPRED bit follows for that vector. After a differential, or after the header of a skipped macroblock, the entropy decoder sends no further ``ed_`` word until the request for that vector has transferred. When the request has ``ed_hybrid_needed`` = 1, the next ``ed_`` word is a hybrid-bit word. No requests are sent in other pictures, and no hybrid-bit word is expected there.

Inverse-transform samples
-------------------------

Every macroblock, skipped ones included, arrives as exactly 96 words in macroblock order. ``it_ready`` is high only for words of the active picture, so the words of the next picture wait until it has started. A word holds four 16-bit two's-complement samples, the leftmost in bits 15:0. The order is luma rows 0 to 15 (four words a row), then Cb rows 0 to 7 (two words a row), then Cr rows 0 to 7.

Smoothed samples
----------------

``rc_data`` has the packing of ``it_data``. The sideband gives the component (``rc_comp``: 0 Y, 1 Cb, 2 Cr), the sample row within the component plane (``rc_row``) and the word column (``rc_word``, four samples a column). ``rc_last`` marks the last word of a picture. Every sample of the picture leaves exactly once, after every edge that can change it has been smoothed. The order is fixed and is given in the plan (section Sample output order).

Vectors to motion compensation
------------------------------

Each macroblock gives one or more ``mc_data`` words. An intra macroblock, and every macroblock of an I or BI picture, gives one word with ``kind`` 0, ``intra_block`` 0, ``ref_field`` 0, a zero vector, ``ic_scale`` 64 and ``ic_shift`` 0. A one-vector macroblock gives one word for each direction it uses. A four-vector macroblock gives four words, in block order, and a two-field-vector macroblock gives two (top field, then bottom field). In B pictures the forward words come before the backward ones. A direct macroblock gives a forward and a backward word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``mv_x``, quarter sample, signed
   * - 31:16
     - ``mv_y``
   * - 32
     - ``dir``: 0 forward, 1 backward
   * - 34:33
     - ``part``: block 0 to 3 of a four-vector macroblock, 0 top and 1 bottom field vector, otherwise 0
   * - 36:35
     - ``kind``: 0 intra, 1 one vector, 2 four vectors, 3 two field vectors
   * - 37
     - ``intra_block``: the block of a four-vector macroblock is intra (the vector is zero). A word with ``intra_block`` 1 has ``ref_field`` 0, ``ic_scale`` 64 and ``ic_shift`` 0.
   * - 38
     - ``ref_field``: field pictures, the parity of the referenced field; two-field-vector macroblocks, the part; otherwise 0
   * - 45:39
     - ``ic_scale``, 7 bits
   * - 51:46
     - ``ic_shift``, 6 bits, two's complement
   * - 58:52
     - ``mb_col``
   * - 65:59
     - ``mb_row``
   * - 66
     - last word of the macroblock
   * - 67
     - last word of the picture
   * - 95:68
     - zero

Anchor and colocated vectors
----------------------------

In I and P pictures the block writes one anchor word for each macroblock, in macroblock order, on ``dma_anc_*``. In B pictures the video DMA sends one colocated word for each macroblock, in macroblock order, on ``dma_col_*``. It may send the words of the next macroblock row while the current row is processed, and ``dma_col_ready`` stays low for a word more than one row ahead of the row whose vectors are being resolved, which becomes row ``r + 1`` once every vector of the last macroblock of row ``r`` has been resolved. Both streams are idle in BI pictures. A colocated word has the layout of an anchor word, and only bits 32:0 are read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``mv_x``
   * - 31:16
     - ``mv_y``
   * - 32
     - ``intra``
   * - 39:33
     - ``mb_col``
   * - 46:40
     - ``mb_row``
   * - 63:47
     - zero

Registers
---------

The slave decodes ``ahb_haddr[11:2]`` and ignores ``ahb_haddr[1:0]``. SEQ transfers are served as NONSEQ. A transfer with ``ahb_hsize`` other than 2, a write to ``CONTROL`` included, gets an ERROR response without wait states and changes nothing. Reads of unlisted addresses return 0, and writes to them are ignored with OKAY. Bits not listed in a register read 0, and writes to them are ignored. Reads of ``CONTROL`` return 0, and writes to ``ID`` and ``STATUS`` are ignored with OKAY. Every access completes without wait states except those named below. A read samples the register at the clock edge that ends its address phase, and sees any write or interrupt event that this edge takes. ``ahb_hrdata`` holds the data of the last read until the next read completes, through writes and idle cycles.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F4C4D56
   * - 0x004
     - ``CONTROL``
     - WO
     - 0 ``START``: write 1 to hand the next parameter set to the core
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``BUSY``: the core holds an active or pending picture; 1 ``HANDOFF``: a start is in flight; 2 ``CORE_RESET``: the core is in reset, or has left it and not yet seen the start request low; 3 ``ORPHAN``: pictures accepted before a fabric reset still run
   * - 0x00C
     - ``IRQ``
     - RW1C
     - 0 ``DONE``: a picture finished; 1 ``ABORT``: a core reset was seen (section Resets)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0 ``DONE``, 1 ``ABORT``
   * - 0x020
     - ``PIC_SIZE``
     - RW
     - 6:0 width in macroblocks (1 to 120); 22:16 height in macroblock rows (1 to 68)
   * - 0x024
     - ``PIC_MODE``
     - RW
     - 1:0 type (0 I, 1 P, 2 B, 3 BI); 3:2 coding (0 progressive, 1 interlaced frame, 2 interlaced field); 4 field parity (0 top, 1 bottom)
   * - 0x028
     - ``QUANT``
     - RW
     - 4:0 PQUANT; 9:8 CONDOVER (0 none, 2 all, 3 per macroblock; 1 acts as 0); 13:12 MVRANGE
   * - 0x02C
     - ``FIELD_SCALE``
     - RW
     - 9:0 scale toward the opposite field; 25:16 scale toward the same field (256 is unity)
   * - 0x030
     - ``BFRACTION``
     - RW
     - 8:0 B fraction, 0 to 256 (256 is unity)
   * - 0x034
     - ``INTCOMP_TOP``
     - RW
     - 5:0 LUMSCALE; 13:8 LUMSHIFT; 16 enable
   * - 0x038
     - ``INTCOMP_BOTTOM``
     - RW
     - as ``INTCOMP_TOP``, for the bottom reference field

Registers 0x020 to 0x038 form the next parameter set. Their reset values are undefined, since a fabric reset leaves them as they are. ``IRQ``, ``IRQ_ENABLE`` and the handshake state reset to 0. ``ahb_irq`` is high while any bit of ``IRQ`` and ``IRQ_ENABLE`` is set in both.

Starting a picture
------------------

A write of 1 to ``START`` hands the next parameter set to the core. Every write to ``CONTROL`` with ``ahb_hsize`` 2 takes two wait states, so that a core reset that began before its data phase is seen. The start is decided on the status registered in the second wait cycle. It gets an ERROR response (``ahb_hreadyout`` low for three cycles in all) when ``HANDOFF``, ``CORE_RESET`` or ``ORPHAN`` is set there. Otherwise it gets OKAY and sets ``HANDOFF`` with the response. ``BUSY`` never refuses a start. A write of 0 gets OKAY and does nothing.

``HANDOFF`` clears when the core has captured the set into its pending slot, which happens as soon as the slot is free. A write to a parameter register while ``HANDOFF`` is set gets an ERROR response and changes nothing. The core moves the pending set to its active set, and starts the picture, only when the previous picture has left every port. It therefore holds at most two pictures, one active and one pending, and a third start waits in ``HANDOFF`` until the pending slot is free. When a picture finishes, ``IRQ.DONE`` is set.

``BUSY`` is set before ``HANDOFF`` clears, so one of them is set from the OKAY of a start until its picture has left every port. ``BUSY`` can clear up to two ``hclk`` cycles before ``IRQ.DONE`` is set, because the two cross from the core through separate synchronizers. Software that waits for a picture must therefore wait for ``DONE``, not for ``BUSY`` to clear.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register, handshake or memory word, in the same cycle or in overlapping cycles. Where a row says that the order is free, either outcome is correct, and a testbench must accept both.

Registers and the start handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - parameter write, then ``START``
     - A write whose address phase comes before that of the ``START`` belongs to the set that the start hands over. No transfer is taken during the wait states of the ``START``.
   * - parameter write while a start is in flight
     - ERROR, and the register keeps its value. ``HANDOFF`` is judged in the address phase, so a write right behind an OKAY ``START`` is refused. The core therefore captures exactly the set that stood when the start was decided.
   * - parameter write while a picture runs or is pending, with ``HANDOFF`` clear
     - OKAY. Only the next set changes, since the core runs the active and the pending picture from its own copies.
   * - read in the data phase of a write to the same register
     - the value that the write leaves (for ``IRQ``, after the clear and any event in that cycle)
   * - ``START`` while a start is in flight
     - ERROR, and the first start stands
   * - ``START`` while a picture runs and none is pending
     - OKAY. The core captures the set into its pending slot at once, and ``HANDOFF`` clears while ``BUSY`` stays set.
   * - ``START`` while a picture runs and another is pending
     - OKAY. ``HANDOFF`` stays set, so that parameter writes and further starts get ERROR, until the running picture has left every port and the pending one has started. The core then captures the set.
   * - ``START`` in the cycles around the start of a core reset
     - ERROR if ``CORE_RESET`` is seen in its last data cycle. Otherwise OKAY, then ``ABORT`` when the reset is seen, and the start is dropped.
   * - start in flight and a fabric reset
     - The order is free. Either the core captured the set before it saw the reset, and the picture then runs without ``DONE`` while ``ORPHAN`` is set, or the start is dropped.
   * - ``IRQ`` write-1-to-clear and a new event in the same cycle
     - The event wins, and the bit stays set. A 1 written to the other bit still clears that bit.
   * - picture done and a core reset
     - ``ABORT`` is set. ``DONE`` is set only when the done reached ``hclk`` before the reset was seen, so the order of the two is free.
   * - picture done and a fabric reset
     - The done is dropped. Pictures accepted before the fabric reset finish without ``DONE``.
   * - read of ``STATUS`` in the first cycle after either reset ends
     - the state as seen through the synchronizers in that cycle. The reset of the other domain shows within three cycles of ``hclk``.

Memories
~~~~~~~~

Every macro is single-port and serves one read or one write a cycle. Each unit passes the reads and writes of a macro through one address register in the order that it takes them, so a read returns the word as left by every write taken before it. The table gives which request goes first where two meet on a macro, and the order in which a word is read and rewritten.

.. list-table::
   :header-rows: 1

   * - memory
     - requests
     - outcome
   * - staging S0, S1
     - read of one macro and write of the other in one cycle
     - Both are served.
   * - staging S0, S1
     - read and write of one macro in one cycle
     - The read goes first, whatever the slots, and the write waits a cycle. Every read, the held-column read included, goes ahead of a write of its macro. The ``it_`` words behind the write wait in the skid FIFO, and ``it_ready`` falls when the FIFO is full.
   * - staging S0, S1
     - read of a word not yet written
     - The read waits in the edge filter's request register, with its macro, slot and word held, until the word has been written, and then returns the new word. A word counts as written when its slot is full, or when the slot is being filled and the write pointer has passed the word. A waiting read is not taken, so it never holds back the write that it waits for.
   * - staging S0, S1
     - write of a slot and a read of the macroblock that the slot held
     - Never requested. Macroblock ``m`` takes the slot of macroblock ``m - 4``, and it is written only after its grant, which comes when the window of macroblock ``m - 1`` takes its first staging read. The last read of macroblock ``m - 4`` belongs to the window of macroblock ``m - 3`` or to the closing window of its row, both before the window of macroblock ``m - 1``, and reads are taken in order. A refill therefore never writes a slot that can still be read.
   * - staging S0, S1
     - ``it_`` words of a macroblock that has no grant
     - Macroblocks 0 and 1 are granted at the start of the picture. A later macroblock ``n + 1`` is granted when the window of macroblock ``n`` takes its first staging read, so ``it_`` runs at most one macroblock ahead of the filter's window. Until the grant the words wait in the skid FIFO, and ``it_ready`` falls when it is full.
   * - ``ed_`` and ``it_``
     - words of macroblock ``c`` on ``ed_`` and of macroblock ``c+1`` on ``it_``
     - Apart from the words that wait in the skid FIFO and those of macroblock 1, which is granted at the start of the picture, the ``it_`` words of macroblock ``c+1`` are taken only once the edge filter has started window ``c``, which needs the edge enables of macroblock ``c`` and so its ``ed_`` words. A source must therefore never hold the ``ed_`` words of a macroblock until ``it_`` words of a later macroblock are taken, or both ports stop.
   * - row buffers L0, L1, C0, C1
     - read and write of one buffer in one cycle
     - Never requested. The luma and chroma row buffers are separate macro pairs with ports of their own. Within a window, all reads of rows -2 and -1 from a buffer are taken before the window's first store into it. A window reads luma rows -2 and -1 first and stores luma rows 14 and 15 when they leave the filter's row pool. It reads Cb rows -2 and -1 and then Cr rows -2 and -1 later in the stream, and a Cb store of rows 6 and 7 waits until the filter has issued the reads of Cr rows -2 and -1 of the same window (at once in the first macroblock row, which reads none), so each of those reads reaches the buffer at least a cycle ahead of the store. The stores of a window end before the next window reads the same buffer, because rows leave the pool of five rows in stream order and at least ten rows lie between a window's last store into a buffer and the next window's first read of it. A row buffer has no arbiter, so a read and a write of one bank in one cycle would write the store's data at the read's address, and the read would not return the word of the row above. An assertion in ``olmv_rowbuf`` fails any simulation in which a read and a write meet on one bank.
   * - row buffers L0, L1, C0, C1
     - read and rewrite of one word
     - A window reads rows -2 and -1 of its word columns, which the macroblock row above stored, before it stores its own rows 14 and 15 (chroma rows 6 and 7) over the same words. The read returns the samples of the row above.
   * - above stores AVF, AVB, FL
     - write of column ``c`` and read of column ``c+1``
     - Never in one cycle. The store serves one request at a time, and the vector pipeline asks for the next only when the store is idle. Each macroblock reads column ``c+1`` before it writes column ``c``, so the read returns the words of the row above.
   * - above stores AVF, AVB, FL
     - read of a column in the cycle after it was written
     - The read returns the new words. This happens in a picture one macroblock wide, where the first macroblock of a row reads column 0 right after the row above wrote it.
   * - colocated store CO
     - direct read and colocated write in one cycle
     - The read goes first, and the write waits a cycle.
   * - colocated store CO
     - direct read of a word still to arrive on ``dma_col_``
     - The read waits until the word has been written, and returns it.
   * - colocated store CO
     - write of the next row while the current row is read
     - The row parity selects the half. ``dma_col_ready`` takes a word only for the current row or the next one, so a write goes either to a word of the current row that has not been read, or to the other half, whose words from two rows back were all read before the vector pipeline entered the current row. A read never meets a write of its own word.

Nothing that an earlier picture left in a macro is used. At the start of a picture every staging slot is empty and holds no readable word, macroblocks 0 and 1 may be written, the first macroblock row reads neither the row buffers nor the above stores, and a direct read waits for a colocated word of the new picture.

The pending slot is filled only when it is empty and emptied only by the move to the active set, so a capture and a move never meet. The edge-enable queue between the vector pipeline and the edge filter holds four entries. A new entry waits while the queue is full, even in a cycle in which the filter takes the head.

Resets
------

``rst_n`` resets the whole core domain, and the stream partners on ``ed_``, ``it_``, ``rc_``, ``mc_`` and ``dma_`` are reset with it. It must stay low for at least four ``hclk`` cycles. ``hresetn`` must stay low for at least four ``clk`` cycles.

A core reset alone aborts the active and the pending picture, returns every core output to idle (valid and ready low), and drops a start in flight. ``IRQ.ABORT`` is set when ``STATUS.CORE_RESET`` rises while ``hresetn`` is high. A core reset that is under way and shown in ``CORE_RESET`` when ``hresetn`` rises, power-up included, or that begins while ``CORE_RESET`` is still set, sets none. A start decided while the core is seen in reset gets ERROR. After the core reset, the next picture starts from a new ``START``, and the stream partners start at that picture's first word.

A fabric reset alone clears ``IRQ``, ``IRQ_ENABLE`` and the handshake state. The core finishes the pictures that it had accepted (active and pending) from its own copies of the parameters, but reports no ``DONE`` for them. ``STATUS.ORPHAN`` is set while they run, and every ``START`` gets ERROR until it clears.

No port accepts a transfer while the logic behind it is in reset. During a core reset every ready output is low. During a fabric reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, as AHB-Lite requires. An AHB transfer in the first cycle after ``hresetn`` rises is served normally.
