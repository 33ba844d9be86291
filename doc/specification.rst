imd_engine specification
========================

The engine is the intra mode-decision and reconstruction stage of an SD H.264 interlaced encoder (720x576i25, 4:2:0, 8-bit samples). It takes one macroblock pair at a time, evaluates the pair both as a frame pair and as a field pair (MBAFF), and sends the levels, modes and reconstructed samples of the cheaper structure. The chip carries two engines, one per channel. This document describes the function bit-exactly, then the implementation: units, pipeline, schedule, memories, clocking, floorplan, power grid and clock tree. Ports, stream formats and registers are in the interface document (*imd_engine interface*).

A pair has 16 columns and 32 rows of luma and 8 columns and 16 rows of each chroma component. The picture is 45 pairs wide and 18 pairs high. The reference model (``model/``) is the executable form of the function, and every figure below is the one it uses.

Function
--------

Structures and macroblocks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair is coded in two structures. In the frame structure the top macroblock holds pair rows 0 to 15 and the bottom one rows 16 to 31. In the field structure the top macroblock holds the even rows (top field) and the bottom one the odd rows. Chroma follows the same rule with 8-row macroblocks.

For each macroblock of each structure the engine evaluates three luma candidates (Intra 16x16, Intra 4x4, Intra 8x8) and one chroma decision, chooses the luma candidate, and reconstructs the macroblock. After both structures the pair decision picks one structure, whose levels, modes and reconstruction are sent and become the neighbors of later pairs.

The modes, prediction processes, transforms and dequantization are those of ITU-T H.264, as used by High profile intra coding: clause 8.3.1.2 (Intra 4x4 prediction), 8.3.2.2 (Intra 8x8 prediction, with the reference sample filtering of 8.3.2.2.1), 8.3.3 (Intra 16x16), 8.3.4 (chroma, 4:2:0), 8.5.12 (4x4 scaling and inverse transform) and 8.5.13 (8x8). Mode numbers are the standard's: 4x4 and 8x8 use 0 vertical, 1 horizontal, 2 DC, 3 diagonal down left, 4 diagonal down right, 5 vertical right, 6 horizontal down, 7 vertical left, 8 horizontal up. Intra 16x16 uses 0 vertical, 1 horizontal, 2 DC, 3 plane. Chroma uses 0 DC, 1 horizontal, 2 vertical, 3 plane. The picture uses ``chroma_qp_index_offset`` 0 and flat scaling matrices.

Neighbor samples
~~~~~~~~~~~~~~~~

Neighbor samples are reconstructed samples, found by picture geometry. Row ``r`` of a frame macroblock is pair row ``r`` (top) or ``16 + r`` (bottom). Row ``r`` of a field macroblock is pair row ``2r`` (top) or ``2r + 1`` (bottom). Row ``-1`` of a macroblock follows the same formula, so it lies in the pair above for a frame top macroblock (pair row 31 above), for a field top macroblock (row 30 above) and for a field bottom macroblock (row 31 above), and in the same pair for a frame bottom macroblock (row 15). Column ``-1`` is column 15 of the pair to the left, at the rows that the formula gives. These rules are what clause 6.4.12.2 gives for every neighbor sample but one.

The exception is the above-left sample of a frame bottom macroblock when the left pair is a field pair. There the standard takes top-field row 7 of the left pair, which is pair row 14, not row 15. For chroma it is top-field chroma row 3, pair chroma row 6.

The above-right samples of a frame bottom macroblock are never available.

Availability
~~~~~~~~~~~~

A neighbor pair is available when it lies in the current slice. The engine counts ``n``, the position of the current pair in its slice (0 at a slice start, and 0 for the first pair after a core reset). The left pair is available when the column is above 0 and ``n >= 1``, the above pair when ``n >= 45``, the above-right pair when the column is below 44 and ``n >= 44``, and the above-left pair when the column is above 0 and ``n >= 46``. A pair discarded for a header error does not advance ``n``, writes nothing back and does not use up the slice start that follows a core reset.

The engine keeps its neighbors by column: the left pair is the last pair processed, the above and above-right pairs are the last pairs written back in columns ``c`` and ``c + 1``, and the above-left pair is what column ``c - 1`` held before the left pair's write-back. This equals the picture geometry because pairs arrive in raster order within a slice.

Inside a macroblock a block is available once it has been reconstructed in the current candidate, so the above-right neighbor of 4x4 blocks 3, 7, 11, 13 and 15 and of 8x8 block 3 is never available, and that of 4x4 block 5 and 8x8 block 1 comes from the above-right pair. Where the above-right samples are not available but the above samples are, the above-right samples repeat the last above sample (clause 8.3.1.2 and 8.3.2.2).

A mode is evaluated only when the samples it needs are available: vertical, diagonal down left and vertical left need the above samples; horizontal and horizontal up need the left samples; diagonal down right, vertical right, horizontal down and plane need left, above and above-left. DC is always evaluated.

Predicted mode
~~~~~~~~~~~~~~

The predicted 4x4 or 8x8 mode follows clauses 8.3.1.1 and 8.3.2.1. The neighbor blocks A and B contain the sample left of and above the block's top-left sample, found by the geometry above, and in every case the standard's tables pick the block that contains that sample. If either neighbor macroblock is not available, the predicted mode is DC (2). An available neighbor that is Intra 16x16 gives 2 for that neighbor. Where the current and the neighbor block differ in size, the mode is that of the neighbor's 4x4 or 8x8 block that contains the neighbor sample. Inside the current macroblock the neighbor modes are those already chosen in the same candidate. The predicted mode is the lower of the two neighbor modes.

Costs and mode decisions
~~~~~~~~~~~~~~~~~~~~~~~~

Costs are integers in units of 1/16, because the header's lambda ``L`` has four fraction bits.

The SATD of a 4x4 difference block ``D`` (source minus prediction) is ``(sum |H * D * H| + 1) >> 1``, with ``H`` the 4x4 Hadamard matrix of rows ``(1 1 1 1)``, ``(1 1 -1 -1)``, ``(1 -1 -1 1)`` and ``(1 -1 1 -1)``. The SATD of a larger block is the sum of the SATDs of its 4x4 blocks.

======================  ============================================================================
Decision                Cost and rule
======================  ============================================================================
4x4 or 8x8 block mode   ``16 * SATD + L * b``, ``b`` = 1 for the predicted mode and 4 otherwise
Intra 16x16 mode        ``16 * SATD`` over the 16 blocks
Chroma mode             ``16 * (SATD of Cb + SATD of Cr) + L * c``, ``c`` = 1, 3, 3, 5 for modes 0 to 3
Luma candidate          Intra 4x4: sum of the chosen block costs ``+ 2 L``. Intra 8x8: likewise ``+ 2 L``. Intra 16x16: the chosen mode's cost ``+ 6 L``
Pair structure          ``256 * SSD + L * L * B`` (see below)
======================  ============================================================================

Every decision takes the lowest cost. Ties go to the lower mode number, and among luma candidates to Intra 16x16, then Intra 4x4, then Intra 8x8. Intra 8x8 is evaluated in every macroblock but chosen only while ``CTRL.T8X8_EN`` is 1. The frame structure wins a tie.

For the pair decision, ``SSD`` is the sum of squared differences between source and reconstruction over the whole pair (luma and both chroma components) and ``B`` is the estimate of bits, summed over both macroblocks of the structure: the luma candidate's type bits (2, 2 or 6 as above), the mode bits ``b`` of its chosen blocks (none for Intra 16x16), the chroma mode bits ``c``, and ``2 * bitlength(|level|)`` for each nonzero level of the macroblock (``bitlength(1)`` is 1). ``L * L`` is formed once a pair and has 8 fraction bits, which is why SSD carries a factor of 256.

Transform and quantization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The luma QP is the header's ``QP``. The chroma QP ``QPc`` comes from the standard's table 8-15 with ``qPI = QP``. Below, ``q`` is the QP that applies, ``q6 = q / 6`` and ``m = q % 6``.

Each chosen 4x4 block, and every block of the Intra 16x16 candidate and of chroma, is transformed by the core forward transform ``W = C * X * C^T``, with ``C`` rows ``(1 1 1 1)``, ``(2 1 -1 -2)``, ``(1 -1 -1 1)`` and ``(1 -2 2 -1)``. Each 8x8 block uses the forward 8x8 integer transform in the form below, first on rows, then on columns. For an input vector ``a0..a7``::

    s07 = a0 + a7   s16 = a1 + a6   s25 = a2 + a5   s34 = a3 + a4
    d07 = a0 - a7   d16 = a1 - a6   d25 = a2 - a5   d34 = a3 - a4
    e0 = s07 + s34  e1 = s16 + s25  e2 = s07 - s34  e3 = s16 - s25
    e4 = d16 + d25 + (d07 + (d07 >> 1))
    e5 = d07 - d34 - (d25 + (d25 >> 1))
    e6 = d07 + d34 - (d16 + (d16 >> 1))
    e7 = d16 - d25 + (d34 + (d34 >> 1))
    y0 = e0 + e1         y4 = e0 - e1
    y1 = e4 + (e7 >> 2)  y7 = (e4 >> 2) - e7
    y2 = e2 + (e3 >> 1)  y6 = (e2 >> 1) - e3
    y3 = e5 + (e6 >> 2)  y5 = e6 - (e5 >> 2)

Shifts are arithmetic.

A coefficient ``w`` is quantized to ``sign(w) * ((|w| * MF + f) >> s)``:

==========================  ==========================  ============  ==========================
Coefficients                MF                          ``s``         ``f``
==========================  ==========================  ============  ==========================
4x4, and 16x16 and chroma   ``MF4[m][position]``        ``15 + q6``   ``R << (5 + q6)``
AC
8x8                         ``MF8[m][position]``        ``16 + q6``   ``R << (6 + q6)``
Luma DC (Intra 16x16)       ``MF4[m][0]``               ``16 + q6``   ``R << (6 + q6)``
Chroma DC                   ``MF4[m][0]``               ``16 + q6``   ``R << (6 + q6)``
==========================  ==========================  ============  ==========================

``R`` is the rounding offset of the block class, as a fraction of 1024: luma (every luma coefficient) 341, chroma DC 341, chroma AC 341. The three are separate constants in the hardware (see the metal-only respin), though equal.

``MF4`` has three position classes: class a at positions (0,0), (0,2), (2,0), (2,2); class b at (1,1), (1,3), (3,1), (3,3); class c elsewhere.

===  =====  =====  =====
m    a      b      c
===  =====  =====  =====
0    13107  5243   8066
1    11916  4660   7490
2    10082  4194   6554
3    9362   3647   5825
4    8192   3355   5243
5    7282   2893   4559
===  =====  =====  =====

``MF8`` has six position classes for row ``i`` and column ``j``: v0 where ``i % 4 == 0`` and ``j % 4 == 0``; v1 where both are odd; v2 where ``i % 4 == 2`` and ``j % 4 == 2``; v3 where one of ``i``, ``j`` is a multiple of 4 and the other odd; v4 where one is a multiple of 4 and the other is 2 modulo 4; v5 elsewhere.

===  =====  =====  =====  =====  =====  =====
m    v0     v1     v2     v3     v4     v5
===  =====  =====  =====  =====  =====  =====
0    13107  11428  20972  12222  16777  15481
1    11916  10826  19174  11058  14980  14290
2    10082  8943   15978  9675   12710  11985
3    9362   8228   14913  8931   11984  11259
4    8192   7346   13159  7740   10486  9777
5    7282   6428   11570  6830   9118   8640
===  =====  =====  =====  =====  =====  =====

The DC terms of Intra 16x16 are gathered as a 4x4 matrix ``F``, in which ``F[i][j]`` is coefficient (0,0) of the block in block row ``i`` and block column ``j``. They are transformed as ``(H * F * H) >> 1`` before quantization. Chroma DC terms of each component form a 2x2 matrix and are transformed by the 2x2 Hadamard without scaling. Each quantized DC level returns to position 0 of its own block in the level order of the interface document.

Dequantization, the inverse DC transforms and the inverse 4x4 and 8x8 transforms are exactly the standard's (clauses 8.5.10 to 8.5.13) with flat scaling, ``LevelScale4x4 = 16 * V4`` and ``LevelScale8x8 = 16 * V8``, where ``V4`` and ``V8`` are the standard's normAdjust tables. Reconstruction is ``Clip1(prediction + residual)`` to 0..255.

Levels are 16-bit signed. With 8-bit samples no level exceeds 6,600 in magnitude at QP 0, so no level is clipped.

Reconstruction order
~~~~~~~~~~~~~~~~~~~~

Each 4x4 block of the Intra 4x4 candidate is reconstructed before the next block of the same macroblock is predicted, and likewise each 8x8 block of the Intra 8x8 candidate. The Intra 16x16 candidate and chroma are reconstructed from their chosen modes after their search. The frame bottom macroblock is predicted from the final reconstruction of the frame top macroblock, after the top's luma decision. Each pair is predicted from the final reconstruction of the winning structure of the pairs around it.

Implementation
--------------

Units
~~~~~

The engine is one flat block. Each unit below is one module, and each unit with registers of its own has a clock gate beside them.

=================  ==========================================================================
Module             Function
=================  ==========================================================================
``imd_src_in``     Source stream, header check and error count, write FIFO into the source RAMs, double buffering, ``src_ready``
``imd_seq``        Pair schedule, context interleave, slot management, decisions, drains, clock enables, status
``imd_nbr``        MBAFF neighbor derivation, availability, left-pair and above-row neighbors, in-macroblock edges of each candidate, above-row write-back, predicted and available modes
``imd_pred``       Search predictor and reconstruction predictor, ``LANES`` samples a cycle each
``imd_cost``       Source block buffers, residual, SATD, lambda times bits, mode compare, candidate costs, SSD and the pair decision
``imd_xq``         Forward 4x4 and 8x8 transforms, DC Hadamards, quantizer with the kept rounding offsets
``imd_iqr``        Dequantizer, inverse transforms, reconstruction and clipping, SSD and bit statistics
``imd_rec_buf``    Reconstruction RAMs, above-row write-back read, reconstruction stream drain
``imd_lvl_buf``    Levels RAMs in rotation, write FIFOs, side information, levels stream drain
``imd_apb``        APB registers (``pclk``), configuration sender and status receiver
``imd_core_link``  Configuration receiver and status sender (``clk``)
=================  ==========================================================================

The SRAMs (``imd_sram_256x32``, ``imd_sram_512x32``), the clock gate (``imd_clock_gate``), the synchronizers (``imd_sync``, ``imd_reset_sync``) and the kept constants (``imd_tie``) are wrappers around kit cells. Each SRAM wrapper holds a capture register beside each read port, because OpenRAM read data arrives after the falling edge. Read data is therefore available two cycles after the request.

Data flow
~~~~~~~~~

Samples move in beats of ``LANES`` samples, four columns by ``LANES / 4`` rows of one 4x4 block. Larger blocks are traversed as their 4x4 blocks: an 8x8 block in raster order, a 16x16 macroblock in luma 4x4 block order, chroma as the four Cb blocks and then the four Cr blocks.

The sequencer sends commands to the search port of ``imd_pred``, one beat a cycle. ``imd_cost`` pairs each predicted beat with its source beat, forms the SATD of every mode and picks the mode of each block. The chosen block then enters the reconstruction chain: the reconstruction port of ``imd_pred`` regenerates the chosen mode, ``imd_cost`` forms the residual from its source block buffer, ``imd_xq`` transforms and quantizes, and ``imd_iqr`` dequantizes, inverse-transforms and adds the prediction. The reconstructed beats go to ``imd_nbr``, which updates the candidate's edges for the next block, and to ``imd_rec_buf``. The levels go to ``imd_lvl_buf``. Each buffer drains its packets through a five-word output queue (``imd_out_queue``), which registers the word with its first and last flags and holds them while the receiver keeps ready low. The first flag is kept for the head of the queue alone, because the word behind a last word always starts the next packet.

The neighbor manager holds its neighbours by pair row and derives four views from them, one for each macroblock of the two structures. Every command of a phase names the phase's macroblock, so once a cycle a register stage takes each context's view of that macroblock (its above, left and chroma samples and its four availability bits). The search, 8x8 and preparation edge selectors then choose by context alone. No view source changes within four cycles of its first use in a phase, so the one-cycle stage is safe and a second stage would not be. Assertions compare the stage with the live views at every command. The predicted-mode and available-mode queries keep the live availability of all four views.

Schedule
~~~~~~~~

The two structures are the two contexts of one search datapath. Phase A interleaves the frame top macroblock with the field top macroblock, and phase B the two bottom macroblocks, because the frame bottom macroblock predicts from the frame top's final reconstruction, while both field macroblocks predict only from the pairs around them. While one context searches a block, the other context's chosen block passes through the reconstruction chain, so a 4x4 block's 14-cycle chain hides behind the other context's 18-cycle search.

For each macroblock the order is: Intra 16x16 and chroma search, the sixteen 4x4 blocks with in-loop reconstruction, and the four 8x8 blocks likewise. Intra 16x16 and chroma reconstruction take two passes each (the inverse transform needs every DC term) and run in the background in the cycles that the chains leave, paced by the write FIFOs.

=============================================================  =========
Work per pair at ``LANES`` = 8                                 Cycles
=============================================================  =========
4x4 search, 64 blocks x 9 modes x 2 beats                      1,152
4x4 loop wait, about one cycle a block while the chain ends    64
8x8 search, 16 blocks x 9 modes x 8 beats                      1,152
16x16 search, 4 macroblocks x 4 modes x 32 beats               512
Chroma search, 4 macroblocks x 4 modes x 16 beats              256
16x16 and chroma reconstruction (background)                   0
Phase ends, last chains, luma and pair decisions               120
Total, against 3,800                                           3,256
=============================================================  =========

The sequencer as built takes 3,490 cycles a pair on the bench's workload. Against the plan, its 4x4 loop waits take 114 cycles instead of 64, the 8x8 chains add 44, and the phase ends take 169, because the last 8x8 block of a phase leaves the chain up to 59 cycles after its last command. Macroblock closes, preparation of the 16x16 and chroma terms, pair start and the pair decision add 83 more.

720x576i25 at 27 MHz leaves 4,000 cycles of the 81 MHz clock for each of the 810 pairs of a frame (40 ms), and the budget keeps 3,800. Each levels RAM takes one word (two levels) a cycle, so a structure writes its roughly 450 words of a phase in about 1,600 cycles through a 32-word FIFO.

The 4x4 reconstruction chain, from residual to reconstructed samples at the predictor, takes at most 14 cycles: the quantizer and the dequantizer multiply in two stages each, the forward and the inverse transform take a row pass, a transpose and a column pass each, and the add and clip one stage. With 16 lanes the block searches halve, while the field 16x16 and chroma searches stay bound by the two ports of one source RAM.

Memories
~~~~~~~~

All nine memories are the kit's OpenRAM macros with one read-write port (port 0) and one read port (port 1).

=========================  ==========  ======================================================  ===============================================
Instances                  Macro       Use                                                     Ports
=========================  ==========  ======================================================  ===============================================
``u_src_even``,            256x32      Source pair, even and odd rows, two buffers of 96       Port 1 and port 0 reads for the search and the
``u_src_odd``                          words                                                   block buffers, port 0 input writes
``u_above_0``,             512x32      Pair rows 30 and 31 of the row above, 45 slots of 8     Port 1 reads at pair start, port 0 write-back
``u_above_1``                          words, and one mode word a pair
``u_rec_frame``,           512x32      Reconstruction of one structure, two regions of 256     Port 0 writes, port 1 write-back read and drain
``u_rec_field``                        words (three luma slots and chroma)
``u_lvl_0``, ``u_lvl_1``,  512x32      Levels, two structures building and one draining        Port 0 writes from the FIFO, port 1 drain
``u_lvl_2``                            (three luma slots of 128 words, chroma 128 words)
=========================  ==========  ======================================================  ===============================================

A macroblock has up to three luma candidates. The loser of Intra 16x16 against Intra 4x4 frees its slot for Intra 8x8, and the loser of macroblock 0 becomes a slot of macroblock 1, so three luma slots serve a pair. A slot index for each macroblock records which slot won, so nothing is copied. The mode side information of each levels RAM lives in registers.

No read meets a write on one address. The write-back of pair X overwrites the above-left samples that pair X+1 needs, so ``imd_nbr`` keeps two sets of them, the current pair's and the next pair's, and swaps them at each pair start.

SRAM timing model
~~~~~~~~~~~~~~~~~

The kit gives the two SRAM macros a single Liberty view, typical at 1.8 V and 25 C. Their clock-to-output runs from the falling edge and is 0.34 to 0.48 ns (1 kbyte) and 0.38 to 0.53 ns (2 kbyte), and their setup and hold are 0.103 ns and -0.056 ns. The slow corner (``ss_100C_1v60``) and the fast corner (``ff_n40C_1v95``) use this view with a derate on the SRAM cells. The derates are 1.95 late and 0.60 early on delay, and 2.00 late on setup. Hold keeps the typical value. The same factors apply at every corner, which adds pessimism at the corner that each one was not derived for.

The factors come from the kit's own data. The script ``sram_derate.py`` (Project scripts, SRAM derates) computes them. The kit has corner views only for an older macro of the same organization (``sram_1rw1r_32_256_8_sky130``), and none at the slow corner's 1.60 V and 100 C. Each ratio below is the median over the table points against the typical view (run sta-01):

============================================================  ===========
Source                                                        Delay ratio
============================================================  ===========
Older SRAM, SS at 1.8 V and 25 C                              1.100
Older SRAM, 1.60 V, fitted to its 1.7 and 1.9 V views         1.124
Cells, ``tt_100C_1v80`` (``dfxtp_1`` clock to output)         1.001
Older SRAM, slow estimate (product of the three above)        1.238
Cells, ``ss_100C_1v60`` (``dfxtp_4`` clock to output)         1.921
Older SRAM, FF at 1.8 V and 25 C, times 0.924 for 1.95 V      0.831
Cells, ``ff_n40C_1v95`` (``dfxtp_4`` clock to output)         0.639
Cells, ``ss_100C_1v60``, ``dfxtp_1`` setup                    2.151
============================================================  ===========

The older SRAM's views scale every delay by one factor for process (10% either way), and they give the same setup and hold at every corner. At the slow corner the cells slow down by 1.6 to 1.9 times, so the late derate follows the slowest cell (1.921, rounded up to 1.95). The early derate likewise follows the fastest cell (0.639, rounded down to 0.60). The setup derate follows the flop (2.151) but is held to 2.00, because OpenSTA warns above that and the flow stops on the warning. The older SRAM's temperature views are not used, because they contradict each other (0 C reads 24% faster than 25 C, and 100 C reads 13 times slower, with its slew and minimum period scaled alike).

Every figure that rests on this model is an estimate. These are the setup and hold checks at the SRAM inputs (address, data, write mask, chip select and write enable of both ports) and every path that starts at an SRAM output, from the clock-to-output through to the capture registers, for setup and hold, in both modes and at every corner. On the clock tree of run flow-16 the derate moved the worst SRAM read path at the slow corner from 4.51 to 4.17 ns of slack and the worst SRAM setup from 5.62 to 5.52 ns. The worst slack of the design stayed at 0.03 ns (run sta-01).

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` (12.345 ns, three times the 27 MHz video clock) and ``pclk`` (25 to 50 MHz, constrained at 20 ns) are asynchronous. Configuration crosses from ``pclk`` to ``clk``, and status back, by four-phase handshakes through two-flop synchronizers, as the interface document describes. Each payload register has no reset and loads only in the cycle that raises its request. Each sender holds every request until its synchronized acknowledge has stayed low for the count that the interface document gives, so that an acknowledge cut short by a reset on either side can neither end the next request nor meet a reloaded payload, for a ``pclk`` of at least 25 MHz. Both resets are asserted asynchronously and released through a reset synchronizer in their own domain.

In scan shift mode ``scan_mode`` is held at 1, so the reset synchronizers are bypassed, and both clocks run in phase at 40 ns under their own names. ``scan_en`` is 1 while the chains shift, and the clock gates then pass the clock through their test enable. It falls to 0 for each capture. There are eight scan chains in the ``clk`` domain and one in the ``pclk`` domain. The flow stitches them after global placement, by location, with the spare flops among them. Each chain ends on the flop nearest its own ``scan_out`` pin, Manhattan, that has a reset and is no synchronizer's first stage, so that ``scan_out`` is known after a functional reset and no synchronizer sample reaches a port. The other ``clk`` flops are cut into eight wedges of equal count around the ``scan_out`` pins, and each wedge is ordered in a serpentine of 20 um arcs from its far end in towards the pins. Chain 0 takes the southern wedge, because ``scan_out[0]`` is the lowest pin, so the chains do not cross at the east edge. The eight ``clk`` chains differ by one flop at most. The ``pclk`` chain holds the APB domain's flops alone, about a hundred, because a chain that mixed the two clocks would need lockup latches. Each chain runs from a buffer at its ``scan_in`` port to a buffer at its ``scan_out`` port.

The registers beside the scan outputs hold level data without a reset, so the nearest flops that may end a ``clk`` chain are the queue pointers of ``imd_lvl_buf``, 420 to 500 um from the pins (run flow-18). The ``pclk`` chain ends on the APB register nearest the east edge, about 4 mm from ``scan_out[8]``, which the 20 ns ``pclk`` period covers.

``scan_en`` enters at the west edge and drives, through a buffer tree, the scan enable of every scan flop and the test enable of every clock gate. On the placed database of run flow-14 these were 27,855 flops, 110 of them in the ``pclk`` domain, and 65 clock gates. Its paths are timed as follows:

==================  ==================================================================================
Constraints         Treatment of ``scan_en``
==================  ==================================================================================
Functional mode     Held at 0 by case analysis, so its paths are not timed
Shift mode          Free. A ``clk`` input with half the shift period (20 ns) from the mean ``clk``
                    arrival, checked for setup and hold against ``clk`` at the ``clk`` flops and
                    clock gates, and against ``pclk`` at the APB flops
Flow                Free, with the functional budget (5.6 ns) and two ``clk`` cycles for setup, so
                    that the flow repairs the hold of the shift paths
==================  ==================================================================================

Because the tester runs both shift clocks in phase, ``scan_en`` is timed against ``pclk`` as a synchronous input. Its 20 ns budget alone exceeds the 12.345 ns crossing bound, so in shift mode that bound applies to paths launched by registers only, which are the handshakes. ``scan_en`` reaches no asynchronous pin, so it has no recovery or removal check. With ``scan_en`` free, the functional paths are also timed in shift mode, at 40 ns, which covers a capture at shift speed. The clock gates' functional enables are among them, and the crossings keep their bound.

On the clock tree of run flow-16, with placement parasitics, ``scan_en`` meets setup by 3.83 ns at the slow corner, at the test enable of a ``u_nbr`` gate copy at the far end of its tree, and meets hold by 0.98 ns at the fast corner (run sta-01). At the fast corner its APB flops have a hold slack of 1.28 ns against the ``clk`` arrival, and 0.34 ns if ``scan_en`` is taken from the ``pclk`` arrival instead.

Clock gates sit at unit level beside their registers, one for each unit or pipeline group, so that their delay replaces a tree level instead of adding one near the root. The SRAM clocks are not gated. An idle SRAM has its chip selects high. With no pair in flight and both drains done, only ``imd_src_in``, ``imd_seq``, the crossing and the APB registers are clocked, which keeps the idle power under 15% of full load.

Floorplan
~~~~~~~~~

The core is a rectangle of 1.5 to 1, sized at 45% utilization from the synthesized cell area and the nine SRAMs. The SRAMs stand in a north row and a south row, with the levels SRAMs in a column at the east end, and the logic lies in a spine between the rows that runs from the source and APB pins in the west to the output pins in the east.

========================  ==============================  ======================================
Place                     West to east (or south to       Orientation
                          north)
========================  ==============================  ======================================
North row                 ``u_src_even``, ``u_above_0``,  FS, FS, N
                          ``u_rec_frame``
South row                 ``u_src_odd``, ``u_above_1``,   N, N, FS
                          ``u_rec_field``
East column               ``u_lvl_0``, ``u_lvl_1``,       FS, N, N
                          ``u_lvl_2``
========================  ==============================  ======================================

The data pins of each SRAM are met4 on its horizontal edges, and the address and control pins are met3 on its vertical edges, port 0 on the left. Each SRAM turns its busier data port to the spine: the read port of the source and above-row SRAMs, and the write port of the reconstruction and levels SRAMs. No SRAM is rotated. The channels between SRAMs are at least 60 um wide and carry the second port and the address pins, and soft blockages keep the placer from filling them. The SRAMs of the north and south rows, and the top and bottom SRAMs of the levels column, stand at least 40 um and less than 40 um plus 6.9 um from the core edge, with each top edge on a multiple of 6.9 um, the edge of a global-routing cell. Global routing finds almost no way upward out of a cell that holds part of a macro: with the top edges 0.8 um above such a multiple, the cells that held the top pins also held 0.8 um of the macro, and up to 55 read-data nets took detours of up to 1.4 mm, far beyond their 27.56 fF; with the edges on the cells none did (runs flow-24 and flow-26). The source SRAMs' port 1 address pins lie on their east edge, which with the core's west edge at 60.26 um stood at 540.04 um, inside a cell, where all 12 overflowing edges of run flow-26 lay. The core's west edge is therefore the first site beyond the 60 um edge channel at which the source SRAMs, flush with it, end on a cell edge: 65.32 um, with their east edge at 545.10 um. The first channel between SRAM columns is 62.1 um, nine cells, so that the above-row SRAMs' west edge (their port 0 address pins) stays on a cell edge at 607.20 um, as it stood in run flow-26 at 600.30 um, and the third column keeps its place against the cells (run flow-27). Along each SRAM pin edge that faces the core, a soft blockage 25 um deep keeps the global placer's other logic out of the rows where the pins turn onto the lower layers; the capture registers are moved there after global placement (run flow-25). The rows in that edge gap hold the cells of the port that faces the edge: a soft blockage keeps the global placer's other logic out, and after global placement the flow moves the capture register of every SRAM output beside its pin, where legalization and repair place them and their buffers. An SRAM output may drive 27.56 fF; flush with the core edge, the edge-side outputs had reached their capture registers only around the macro. Every SRAM has a routing keep-out of 3 um on met1 and met2 around its outline, and the rows stop 4 um beside and 7 um above and below it, so that no cell or cell pin lies in the keep-out and no met1 or met2 wire can reach the SRAM's own met1 at its edge. The SRAM pins are on met3 and met4, which the keep-out leaves open.

The planned size is 215,000 logic cells (buffers and ties aside) at ``LANES`` = 8, from the synthesis at the RTL freeze, which counted 213,680. The statement of work estimated about 37,000 cells; every unit came out larger, the reconstruction chain and the quantizer lanes most. The sign-off limit is twice the planned size, since synthesis settings alone move the count by half.

The sizes follow from the first synthesis of the whole RTL (run rtl-02 in ``runs/``). The core's west edge stands 5.06 um further east than the edge channel alone would set it, for the source SRAMs' east edge (see above); that takes 12,084 um2 from the core (0.14%), which leaves 8,703,840 um2 (the floorplan stage of run flow-27):

====================================  ===================
Item                                  Value
====================================  ===================
Standard-cell area at synthesis       1,558,484 um2
SRAM area (2 x 256x32, 7 x 512x32)    2,373,194 um2
Core area at 45%                      8,715,924 um2
Core area                             8,703,840 um2
Die                                   3,770.07 x 2,513.38 um
Core                                  65.32, 62.56 to 3,709.90, 2,450.72 um
====================================  ===================

The source stream, APB, ``pclk``, ``presetn`` and the scan inputs are on the west edge between the SRAM rows, the output streams and scan outputs on the east edge between the levels SRAMs, and ``clk`` and ``rst_n`` on the north edge in the channel between ``u_above_0`` and ``u_rec_frame``. Signals route on met1 to met4.

Power grid
~~~~~~~~~~

Power uses met1 rails under the cell rows, met4 straps of 1.6 um with one strap of each net every 300 um, and met5 straps of 1.6 um at a 27.2 um pitch that run to the west and east die edges, where the chip's ring feeds them. Every SRAM ring has met4 sides, which the met5 straps cross and join. Sign-off is given the feed points at the two edges, with each SRAM counted at 8 mW, and holds the static drop to 3% of the supply on each rail. In the chip the drop of the top level adds to the engine's, so the 3% is the engine's share.

The rows of a channel between two SRAMs end at the SRAMs on both sides, so each such channel needs a met4 strap of each net. Where the regular 300 um pattern leaves one out, the grid stage adds it, 20 um from the other net's strap or, with neither present, as a pair around the channel's centre. The 60 um channel west of ``u_above_0`` and ``u_above_1`` gets a VDD strap, and the 120 um channel east of them a VSS strap. If the floorplan changes, the stage finds the channels again, and its ``check_power_grid`` stops the flow if a row is left without a strap.

The grid is sized for half of the limit, 1.5% (27 mV of 1.8 V) at the workload's 314 mW, which leaves the other half for a heavier workload and for hot spots that the estimate does not show. Each supply net carries 174 mA, 61 mA of it in the SRAMs. The cells' 113 mA over the 6.34 mm2 of core outside the SRAMs give 18 nA/um2 on average, and the sizes below assume four times that, 72 nA/um2, for a hot spot. Sheet resistances are the technology LEF's (0.125 ohm/sq on met1, 0.047 on met4, 0.0285 on met5), and so are the current limits.

=================================  ===============================================  ==========
Part                               Estimate                                          Drop
=================================  ===============================================  ==========
met5 straps to the die edges       87 straps of each net, 2.0 mA each, 67 ohm over   16.8 mV
                                   3,770 um; a uniform load fed at both ends drops
                                   I R / 8
met1 rails                         0.39 uA/um on a rail (5.44 um of rows at the      4.5 mV
                                   hot-spot density), 0.26 ohm/um; a rail end fed
                                   from one side over the 300 um pitch drops
                                   j r L\ :sup:`2` / 2
Via stacks from met1 to met4       0.12 mA through 5, 4 and 4 cuts (2.6 ohm)         0.3 mV
met4 straps and via4               0.58 mA into each met5 crossing, one cut          0.3 mV
                                   (0.38 ohm); 0.06 mV along the strap
Total at a hot spot                                                                  21.9 mV
                                                                                     (1.2%)
=================================  ===============================================  ==========

The met5 straps set most of the drop, so they keep the 1.6 um width and 27.2 um pitch that leave the drop near 0.9%. The met4 straps only join the rails to met5, and their pitch follows from the rails' share: 300 um gives 4.5 mV at a hot-spot rail end, and the total stays 5 mV under the 1.5% target. Their width is set by the via4 cut at each met5 crossing, not by their current: a strap carries at most 0.29 mA, where met4 allows 6.8 mA/um. Every current of the table is under the technology LEF's limit: 0.12 mA on a rail against 1.34 mA, 0.02 mA on a via1 cut against 0.29 mA, 0.58 mA on a via4 cut against 2.49 mA, and 1.0 mA at each end of a met5 strap against 16.3 mA.

With two straps every 300 um in place of every 27.14 um, global routing finds 11% more met2, 6% more met3 and 16% more met4 capacity (run flow-17).

OpenROAD's ``analyze_power_grid`` on the tree database of run flow-16, with the sign-off feed points and the cells' power scaled to the workload's, reads a worst drop of 16.1 mV (0.90%) on VDD and 16.7 mV (0.93%) on VSS, near the root of the clock trunk in the south half of the spine (run flow-17). The reading is below the estimate, which takes four times the average current density everywhere. Sign-off's ir check on the routed layout is the figure that counts.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the north edge in the channel between ``u_above_0`` and ``u_rec_frame``. Every ``clk`` register sits behind the same chain of cells, which the flow builds itself:

=======================  ================================  ========================================================
Stage                    Cell                              Load it drives
=======================  ================================  ========================================================
Port inverter            ``clkinv_8``                      the root inverter beside it
Root inverter            ``clkinv_16``                     the wire from the port to the centre, four trunk inputs
Trunk levels 1 to 4      ``clkinv_16``, one for a branch   one branch each, with 4, 4, 4 and 2 branches a node
Clock gate or driver     ``sdlclkp_4`` or ``clkbuf_4``     its leaf buffers, which stand beside it
Leaf buffer              ``clkbuf_16`` or ``clkbuf_8``     up to 20 register clock pins within 120 um
=======================  ================================  ========================================================

Before the tree is built, the flow splits each unit clock gate's registers into groups of at most 48 by location, none wider than 250 um (half the perimeter of its box), and gives each group a copy of the gate at its centre, with the gate's own enable, scan enable and clock. Below each gate and gate copy, the registers are split again into leaf groups of at most 20 within 120 um, each with its own leaf buffer. A leaf buffer is placed a quarter of the way from its gate to the centre of its group, so that most of the wire hangs on the ``clkbuf_16`` rather than on the gate. The ungated registers get the same two levels, with a ``clkbuf_4`` in place of the gate. The trunk splits the gates and the ungated groups into regions of equal weight, and every node has one inverter for each of its regions, side by side at the node's centre. The number of inverters from the port to every gate is even, so the registers see the rising edge of ``clk``.

The chain follows from the stage delays at the slow corner. With the platform's estimate for clock wires (0.215 fF/um on met3), the farthest registers lie about 4.3 mm of wire from the port, about 0.95 pF. A ``clkbuf_16`` has about 0.2 ns of delay before any load, and a level of the earlier trunk took 0.64 to 0.92 ns. A ``clkinv_16`` has no inner stage, and its levels take 0.32 to 0.75 ns, at the cost of 0.038 pF at its input, which is why a node has at most four branches. The leaf level is set by the clock slew. A ``sdlclkp_4`` reaches 150 ps at the typical corner with about 0.05 pF, which 15 registers and their wire exceed, and a ``clkbuf_16`` reaches it with about 0.12 pF, so that the gate drives only leaf buffers and each leaf buffer at most 20 registers. On its rising edge at the slow corner a ``sdlclkp_4`` takes about 3.5 ns/pF and a ``clkbuf_16`` about 1.1 ns/pF, which is why the leaf buffers stand near their gate. The wire itself is a capacitive load for a ``clkinv_16`` (0.157 ohm/um against 0.215 fF/um), so repeaters on the long trunk nets add their own delay without shortening anything. Two ``clkinv_16`` on the 1.97 mm root net made the latest register 0.14 ns later.

Delay cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s15_1``, ``clkbuf_2``) then bring the early leaves to the latest. They stand at the inputs of the leaf buffers, below the gates, so they stop in idle together with their registers. The SRAM clock pins hang on the tree through a ``clkbuf_8`` beside each pin, and are balanced 0.15 ns ahead of the latest register, so that no SRAM is the latest sink. The trunk nets have a non-default rule with double spacing on met3 and met4. ``pclk`` has its own small tree at the west end, beside the APB registers.

The targets, together and on the same database:

=============================================  =============  =========================
Figure                                         Limit          Corner
=============================================  =============  =========================
``clk`` insertion delay                        3.5 ns         slow
``clk`` skew                                   0.6 ns         slow
Register clock pins next to ports, from mean   0.5 ns         every corner
Slew at register clock pins                    150 ps         typical
Idle power over full load                      15%            typical
=============================================  =============  =========================

Both ``clk`` figures are measured at the slow corner over the same sinks, which are every register clock pin and every SRAM clock pin (``clk0`` and ``clk1``) of ``clk``. The insertion delay is the latest arrival of the rising edge at a sink, counted from the ``clk`` port with the SDC's driving cell and its 5% late derate. The skew is the latest less the earliest arrival at the sinks without the OCV derates. Sign-off applies the derates in its setup and hold checks with common path pessimism removed, so counting them over the whole tree here would charge the common trunk twice. The spread with the derates (latest late arrival less earliest early arrival) is reported for information and has no limit. Clock gate pins are no sinks, because a gate is a node inside the tree, about a gate and a leaf buffer ahead of its registers, and its enable check is timed at the gate. At the tree stage the figures are taken on placement parasitics, and at sign-off on the extracted parasitics of the routed design. Only the sign-off figures count.

The tree stage of run cts-07 gives, on placement parasitics:

=============================================  =============
Figure                                         Run cts-07
=============================================  =============
``clk`` insertion delay, slow                  3.951 ns
``clk`` skew, slow, without derates            0.360 ns
``clk`` spread with derates, slow              0.719 ns
Port registers from mean, slow                 0.126 ns
Slew at register clock pins, typical           112 ps
Idle power over full load, typical             12.3%
=============================================  =============

The insertion delay misses its limit. Its latest paths run through about 5 mm of clock wire, and the SRAM clock pins are held 0.15 ns ahead of the latest register, so that they are never the latest sinks.

Spare cells
~~~~~~~~~~~

Spare cells let a later metal-only change add logic and registers. They come in groups of a tie cell, ``inv_2``, ``nand2_2``, ``nor2_2``, ``mux2_1``, ``buf_2``, ``a21oi_2`` and ``o21ai_2``, with every input tied low and the outputs open. The groups stand on a diamond lattice of 50 um (points at multiples of 50 um whose indices add up to an even number), which leaves every point of the core within 50 um, Manhattan, of a group. The lattice runs one pitch past each core edge and is clipped to it. A group that would fall inside an SRAM moves to the SRAM's nearest edge, and where such moves leave a spot of the core farther than 50 um from every group, a group is added on the spot. The groups are placed on free sites at their points and fixed before global placement, so the placer spreads the logic around them, and they are released to legalization from the timing repair on. A tie cell keeps a free site on each side.

Every group also holds a scan flop (``sdfrtp_1``), centred on its point, so a change that needs a register finds one as near as a gate. Two further groups with a flop stand by each of these units, placed with the logic after global placement:

==================  ===========  ==================================================
Unit                Clock        Use
==================  ===========  ==================================================
``u_apb``           ``pclk``     A new control bit written over APB
``u_core_link``     ``clk``      Its two-flop synchronizer
``u_seq``           ``clk``      The bit where the structure decision acts on it
``u_cost``          ``clk``      The same, on the cost side
==================  ===========  ==================================================

A frame-force bit in CTRL, set over APB and acting in the structure decision, can be added in this way.

Every spare flop has its data input tied low and its reset tied inactive. After global placement, its clock pin joins the clock net of the nearest register on ``clk``, ``pclk`` or a unit clock gate, so the tree's gate copies and leaf buffers take it in, and a spare behind a unit gate stays off in idle as its neighbours do. The groups by ``u_apb`` and ``u_core_link`` take the ungated ``pclk`` and ``clk``, because a synchronizer must run in every cycle. Each spare flop takes its scan enable from the nearest register and is stitched into the chain of its clock and place, so the ``pclk`` spares are on the ``pclk`` chain.

The spares must make up at least 2% of the standard-cell area. After legalization and after the repair that follows routing, every standard cell must lie within 60 um, Manhattan, of a spare gate and of a spare flop, which leaves 10 um for the sites around the SRAMs and for the moves after repair. Every group must hold an inverter, a NAND2, a NOR2, a mux, a buffer and a flop on a clock net and in a chain. Each unit group's flop must lie within 60 um of its unit.
