imd_engine interface
====================

The engine has two clock domains. The core (``clk``) owns the source stream, both output streams and all pair processing. The APB slave (``pclk``) owns the configuration and status registers. The two clocks are asynchronous.

Ports
-----

=====================  =====  =====  ==========================================================
Port                   Dir    Clock  Description
=====================  =====  =====  ==========================================================
``clk``                in     --     Core clock, 81 MHz (12.345 ns)
``rst_n``              in     --     Core reset, active low, asserted asynchronously
``pclk``               in     --     APB clock, 25 to 50 MHz (40 to 20 ns)
``presetn``            in     --     APB reset, active low, asserted asynchronously
``src_data[31:0]``     in     clk    Source word
``src_first``          in     clk    Marks the header word of a pair
``src_valid``          in     clk    Source word valid
``src_ready``          out    clk    Engine accepts the source word
``lvl_data[31:0]``     out    clk    Levels stream word
``lvl_valid``          out    clk    Levels word valid
``lvl_first``          out    clk    First word of a levels packet
``lvl_last``           out    clk    Last word of a levels packet
``lvl_ready``          in     clk    Receiver accepts the levels word
``rec_data[31:0]``     out    clk    Reconstruction stream word
``rec_valid``          out    clk    Reconstruction word valid
``rec_first``          out    clk    First word of a reconstruction packet
``rec_last``           out    clk    Last word of a reconstruction packet
``rec_ready``          in     clk    Receiver accepts the reconstruction word
``apb_psel``           in     pclk   APB select
``apb_penable``        in     pclk   APB enable (access phase)
``apb_pwrite``         in     pclk   APB write
``apb_paddr[11:0]``    in     pclk   APB byte address
``apb_pwdata[31:0]``   in     pclk   APB write data
``apb_prdata[31:0]``   out    pclk   APB read data, from a register
``apb_pready``         out    pclk   APB ready, from a register
``apb_pslverr``        out    pclk   APB error, from a register
``scan_en``            in     --     Scan shift enable, 0 in functional operation
``scan_mode``          in     --     Scan test mode, 0 in functional operation
``scan_in[8:0]``       in     --     Scan chain inputs
``scan_out[8:0]``      out    --     Scan chain outputs, low until the chains are stitched
=====================  =====  =====  ==========================================================

Every output changes only after a rising edge of its clock and comes from a register, except ``src_ready``, ``lvl_valid``/``lvl_first``/``lvl_data``/``lvl_last`` and ``rec_valid``/``rec_first``/``rec_data``/``rec_last``, which also come from registers but are held while the receiver keeps ready low.

Streams
-------

All three streams transfer one word at a rising edge of ``clk`` where valid and ready are both high. A sender that raises valid keeps it high, with its word unchanged, until the transfer. The engine never waits for ``src_valid`` before it raises ``src_ready``, and never waits for ``lvl_ready`` or ``rec_ready`` before it raises valid.

Samples are 8-bit. A 32-bit sample word holds four horizontally adjacent samples, the leftmost in bits 7:0.

Source stream
~~~~~~~~~~~~~

A pair is 193 words: a header with ``src_first`` high, then 192 sample words with ``src_first`` low.

=========  ===============================================================
Bits       Header field
=========  ===============================================================
5:0        QP, 0 to 51
11:6       Pair column, 0 to 44
12         Slice start: this pair is the first of a slice
15:13      Reserved, write 0
27:16      SATD lambda, unsigned with 4 fraction bits (1.0 is 16)
31:28      Reserved, write 0
=========  ===============================================================

The sample words follow in this order:

=========  =======  ===========================================================
Words      Plane    Content
=========  =======  ===========================================================
0-127      Y        32 rows of 16 samples, 4 words a row, top row first
128-159    Cb       16 rows of 8 samples, 2 words a row
160-191    Cr       16 rows of 8 samples, 2 words a row
=========  =======  ===========================================================

Rows are in frame order, so even rows belong to the top field and odd rows to the bottom field. Pairs arrive in raster order within a slice, and a picture starts a new slice. The engine keeps no picture size beyond the 45 pair columns, so a slice start must be sent at the first pair of every picture.

Reserved header bits are ignored. The header is checked as it is accepted. A QP above 51 or a column above 44 is a header error: the engine accepts and discards the 192 sample words and counts the error in ``STATUS.HDR_ERRORS``. A word with ``src_first`` low where a header is expected is accepted and discarded without being counted. A word with ``src_first`` high inside the sample words of a pair ends that pair, which is discarded and counted as a header error, and starts a new pair. This also holds inside the words discarded after a header error, which is not counted again.

``src_ready`` is low while ``rst_n`` is asserted, until the core has received the configuration after a core reset, while both source buffers hold pairs, and at a header while ``CTRL.ENABLE`` is 0. A pair that has started is always accepted to its end.

Levels stream
~~~~~~~~~~~~~

Each pair gives one packet of 391 words, for the structure that won the pair: the pair header, then for the top and then the bottom macroblock three side-information words and 192 levels words. ``lvl_first`` marks word 0 and ``lvl_last`` marks word 390.

The top macroblock of a frame pair holds rows 0 to 15 and the bottom one rows 16 to 31. The top macroblock of a field pair holds the even rows (top field) and the bottom one the odd rows.

Output pair header (word 0 of both packets):

=========  ===============================================================
Bits       Field
=========  ===============================================================
0          Field: 1 where the field structure won
6:1        QP
12:7       Pair column
13         Slice start, as processed (1 for the first pair after a core reset)
31:14      0
=========  ===============================================================

Macroblock side information:

======  =========  ==============================================================
Word    Bits       Field
======  =========  ==============================================================
0       1:0        Macroblock type: 0 Intra 4x4, 1 Intra 8x8, 2 Intra 16x16
0       3:2        Intra 16x16 mode (0 vertical, 1 horizontal, 2 DC, 3 plane), 0 otherwise
0       5:4        Chroma mode (0 DC, 1 horizontal, 2 vertical, 3 plane)
0       31:6       0
1       31:0       Modes of 4x4 blocks 0 to 7, 4 bits each, block 0 in bits 3:0
2       31:0       Modes of 4x4 blocks 8 to 15
======  =========  ==============================================================

Blocks are numbered in the standard luma 4x4 block order, in which each 8x8 quadrant holds four consecutive blocks. An Intra 8x8 macroblock gives each 4x4 block the mode of its 8x8 block. An Intra 16x16 macroblock sends 0 for every block mode.

Levels are 16-bit two's complement values, two a word, the even index in bits 15:0. A macroblock has 384 levels, in 192 words:

==============  ===============================================================
Levels          Content
==============  ===============================================================
0-255           Luma. Intra 4x4 and 16x16: block n holds levels 16n to 16n+15. Intra 8x8: 8x8 block b holds levels 64b to 64b+63
256-319         Cb, 4x4 blocks 0 to 3 in raster order, 16 levels each
320-383         Cr, likewise
==============  ===============================================================

Within a block, the levels are in raster order of frequency position (row times width plus column). In Intra 16x16 and in chroma, position 0 of each 4x4 block holds the DC level that belongs to that block: the DC Hadamard output at the block's row and column in the macroblock's grid of blocks.

Reconstruction stream
~~~~~~~~~~~~~~~~~~~~~

Each pair gives one packet of 193 words: the output pair header, then the 192 reconstructed sample words of the winning structure, in the source's word order (frame rows). ``rec_first`` marks word 0 and ``rec_last`` marks word 192.

Order and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

The two output packets of a pair may overlap in time in any order, and each stream keeps pair order. The engine holds up to four pairs: two in the source buffers, one being processed or waiting for its drains, and one draining. A pair starts processing only when both packets of the pair two before it have been sent, so a receiver that holds its ready low stops the engine after one more pair, and then ``src_ready`` falls when the source buffers are full. Nothing is dropped.

The engine is busy (``STATUS.BUSY``) from the header of a pair until both packets of the last accepted pair have been sent and its above-row write-back is done. The words of a pair discarded for a header error do not set BUSY.

Packet boundaries
~~~~~~~~~~~~~~~~~

If your receiver sees a word with ``lvl_first`` or ``rec_first`` high while it holds an unfinished packet of that stream, it must discard the unfinished packet and start a new one with this word. This happens only after a core reset (see Resets), because that is the only event that ends a packet without its last word.

APB registers
-------------

The slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. A transfer with no wait state takes two ``pclk`` cycles: setup, then access with ``apb_pready`` high. Read data and ``apb_pready`` come from registers loaded in the setup cycle. A write takes effect at the end of the access cycle. Addresses are byte addresses, and bits 1:0 are ignored.

==========  =========  ======  ===========  ====================================================
Address     Name       Access  Reset        Fields
==========  =========  ======  ===========  ====================================================
0x000       ID         RO      0x494D4401   Block identifier and revision
0x004       CTRL       RW      0x00000005   Bit 0 ENABLE, bit 1 FRAME_FORCE (reserved), bit 2 T8X8_EN
0x008       STATUS     RO      0x00000000   Bits 15:0 PAIRS, 23:16 HDR_ERRORS, 24 BUSY, 25 LAST_FIELD, 26 CFG_VALID
0x00C       SCRATCH    RW      0x00000000   Free for software
==========  =========  ======  ===========  ====================================================

``CTRL.ENABLE`` lets the engine accept new pairs. ``CTRL.T8X8_EN`` allows Intra 8x8 macroblocks; with it at 0 the engine still evaluates 8x8 blocks but never chooses them, as a Main-profile stream requires. ``CTRL.FRAME_FORCE`` is reserved for forcing the frame structure in a later stepping. In this revision it reads 0 and ignores writes. Other bits of ``CTRL`` read 0 and ignore writes.

``STATUS.PAIRS`` counts pairs whose two packets have been sent since the core reset, modulo 65,536. ``HDR_ERRORS`` counts header errors and stops at 255. ``BUSY`` is as above. ``LAST_FIELD`` is the field bit of the last pair decided. ``CFG_VALID`` is 1 once the core has received a configuration after its reset. Every ``STATUS`` field is cleared by a core reset and reaches the APB side through the status transfer. A read lags the core by at most 15 ``clk`` cycles plus 11 ``pclk`` cycles, so a change in the core shows in every read that ends at least that long after it. While ``rst_n`` is held, ``STATUS`` keeps the last value sent before the reset, and the cleared value arrives within the lag after the reset ends.

A write to ``ID`` or ``STATUS`` is ignored and completes without error. An access to any other address completes with ``apb_pslverr`` high, reads 0 and has no effect.

Configuration and status transfers
----------------------------------

The APB side sends ``CTRL`` to the core over and over, each time by a four-phase handshake: it loads a payload register from ``CTRL`` in the cycle that raises its request, waits for the synchronized acknowledge, drops the request, and waits for the acknowledge to fall. The core copies the payload when it sees the synchronized request rise. A written ``CTRL`` value reaches the core's copy at most 14 ``pclk`` cycles plus 9 ``clk`` cycles after the end of the write's access cycle. If a core reset falls inside that time, the same bound counts from the later of the end of the access cycle and the release of the core's reset synchronizer. ``T8X8_EN`` takes effect at the next pair that starts after that, and ``ENABLE`` at the next header (see Source stream); ``src_ready`` at a header follows a change of the core's copy two ``clk`` cycles later. A pair starts when the engine begins to process it, not when its header is accepted.

Status flows the other way in the same manner, with the core as sender.

A reset of one side cuts a request that the other side may still be sampling or acknowledging. Each sender therefore holds every request, the first after its own reset included, until its synchronized acknowledge has been low for eight consecutive cycles of its own clock, and a cycle with the acknowledge or its own request high restarts the count. Without this wait a stale acknowledge could end the next request early, and the reloaded payload could meet the receiver while its synchronizer still holds the cut request. The payload registers have no reset, so a reset never changes them. After its own reset a receiver copies nothing until it has seen the request low, because a request that was high then may be one that the sender considers done. The two stages of its request synchronizer leave the reset at 0, and that value does not count as a low request. The receiver acknowledges a request that was high across its reset without copying it, so the sender raises the next request with the register's present value.

The payload must change only while the receiving side's request synchronizer (both stages) and its acknowledge flop are all low. Two assertions in ``imd_engine`` check this, ``cfg_payload_receiver_idle`` for ``CTRL`` and ``sts_payload_receiver_idle`` for ``STATUS``. The wait keeps the rule under resets of either side for a ``pclk`` at its minimum (see Ports) and above. After a core reset that cuts a status request, the APB side's synchronizer or acknowledge can stay high for up to two ``pclk`` periods, while the core's sender reloads its payload after its eight-cycle wait. Two ``pclk`` periods must therefore stay well below eight ``clk`` periods. With a slower ``pclk`` the APB side can copy the payload as it changes, and a ``STATUS`` read after a core reset can return a mixed word.

Resets
------

=========================  ==========================================================================
Event                      Behaviour
=========================  ==========================================================================
``rst_n`` alone            The pair in flight is dropped. An open output packet ends at once without its last word, and the next packet on that stream starts with its first flag high. Source words in flight are lost, and the engine discards words until one with ``src_first``. ``src_ready``, ``lvl_valid`` and ``rec_valid`` stay low until the reset synchronizer releases and the core has received the configuration. The first pair after the reset is processed as a slice start, so no neighbor from before the reset is used. While ``rst_n`` is held, ``STATUS`` keeps the last value sent before the reset, and the cleared value arrives within the lag given in APB registers after the reset ends. The APB registers keep their values.
``presetn`` alone          ``CTRL`` and ``SCRATCH`` return to their defaults and ``apb_pready`` stays low until the APB reset synchronizer releases. ``STATUS`` reads 0 until the next status transfer. The defaults reach the core by an ordinary transfer and take effect as a written value does. Pairs in flight are not affected.
Both                       As both rows above. The core waits for the APB side's first transfer.
=========================  ==========================================================================

Where requests meet
-------------------

========================================================  ==============================================================================
Case                                                      Outcome
========================================================  ==============================================================================
Source word offered in the first cycle after ``rst_n``    Waits: ``src_ready`` is low until the configuration arrives, then the word is taken
rises
APB transfer during ``presetn`` or in the first           Waits: ``apb_pready`` stays low until the synchronizer releases (two ``pclk``
``pclk`` cycle after it rises                             edges after ``presetn`` rises), then the transfer completes against the defaults
Receiver raises ready in the first cycle after            No transfer: valid is low until a packet is ready
``rst_n`` rises
APB write of ``CTRL`` while a pair is processed           The pair keeps the configuration it started with
``CTRL`` written twice within one handshake round trip    The core receives the later value; the earlier one may never reach it
Source RAM, port 0                                        The core's read for a field beat has priority; input writes wait in a
                                                          four-word FIFO, and ``src_ready`` falls while the FIFO is full
Source RAM, one buffer                                    Input writes go only to the free buffer; the processed pair's buffer is
                                                          freed after its last read
Above-row RAMs                                            Reads of a pair at its start come before the write-back of the pair before it
                                                          in the same column; the write-back of pair X never meets a read of column X
Reconstruction RAMs                                       Port 0 takes writes of the pair being processed; port 1 reads the region of
                                                          the pair before it, for the write-back and then the drain
Levels RAMs                                               Port 0 of two RAMs takes the pair being processed; port 1 of the third drains
========================================================  ==============================================================================
