Design review
=============

The plan of the engine was checked against concrete failing cases before any design work. Each row gives the case, its severity, the fix that the specification now carries, and the test or run that covers it. The last column says where that test stands.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 26 22 11

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - high
     - In phase A the field top context uses both ports of the even source RAM and the predictor, so the frame top context's chosen 4x4 block has neither source nor prediction for its reconstruction chain. Predicting again in the search slot costs 256 cycles a pair.
     - A source block buffer for each context (one 8x8 block) and a reconstruction predictor port that regenerates the chosen mode.
     - Bench run ``workload`` with field-heavy pairs, ``FIGURE pair_cycles`` at most 3,800. RTL assertion in the sequencer that the 4x4 chain from residual to reconstructed samples at the predictor takes at most 14 cycles.
     - covered: ``workload`` gives 3,490 cycles, and the 4x4 chain takes 13 cycles under the assertion (signoff bench at a9dc7d9)
   * - R2
     - high
     - A pair in which Intra 16x16 wins every macroblock of both structures writes 192 levels words a macroblock through one 32-bit port. The 16x16 and chroma inverse transforms need every DC term first, so one pass cannot reconstruct them. The schedule reached 3,776 to 3,984 cycles.
     - A levels write FIFO for each structure, two-pass 16x16 and chroma reconstruction in the background, and a schedule budgeted from the write ports (3,256 cycles).
     - Bench run ``workload`` with all-16x16 pairs (flat content) and all-4x4 pairs (noise) in both structures, ``FIGURE pair_cycles`` at most 3,800.
     - covered: ``workload`` gives 3,490 cycles with flat and noisy pairs in both structures (signoff bench at a9dc7d9)
   * - R3
     - medium
     - Pair (10,5): the predicted mode of the frame top macroblock's block 0 needs block 10 of the bottom macroblock of pair (10,4), coded 45 pairs earlier. With samples alone kept, the bits and the sent modes of every top-row 4x4 and 8x8 block are wrong.
     - One word a pair in each above-row RAM holds the bottom-row modes, the macroblock type and the field flag.
     - Bench run ``rows``: the second row's pairs have above pairs with non-DC bottom-row modes in both structures, checked against the model.
     - covered: ``rows`` passes (signoff bench at a9dc7d9)
   * - R4
     - medium
     - Pair X reads its above row at its start and latches column 15 for pair X+1, which overwrites the above-left samples of pair X-1 that pair X still needs in phase B.
     - Two sets of above-left samples, current and next, swapped at each pair start.
     - Bench run ``rows``: adjacent above pairs whose column-15 samples differ, checked against the model.
     - covered: ``rows`` passes (signoff bench at a9dc7d9)
   * - R5
     - medium
     - One pair followed by silence: if idle gating stops the drains and the write-back, both wait for the next pair.
     - The engine stays busy until both last words are accepted and the write-back is done.
     - Bench run ``workload`` ends in an idle window after the last pair, with both packets complete; that window gives the idle power.
     - covered: ``workload`` ends in a 3,200-cycle idle window with both packets complete (signoff bench at a9dc7d9); idle power not yet measured
   * - R6
     - high
     - ``rst_n`` alone in mid-pair: the next word after release is taken as a header and every later pair is out of step; neighbor registers are cleared while the header says the pair is not at an edge.
     - ``src_first`` marks the header, words are discarded until one has it, the header is range-checked with an error count, and the first pair after a core reset is processed as a slice start.
     - Bench runs ``core_reset`` (reset at several word offsets, header in the first cycle after release) and ``hdr_errors``.
     - covered: ``core_reset`` and ``hdr_errors`` pass (signoff bench at a9dc7d9)
   * - R7
     - high
     - After ``rst_n`` alone the core's configuration returns to defaults while the APB registers keep the written value. After ``presetn`` alone the payload changes while the core may sample it, and a toggle handshake can miss or repeat a transfer.
     - Four-phase handshake with a payload that changes only while the request is low and has no reset, the core fetches the configuration again after its reset and keeps ``src_ready`` low until then, the APB side sends its defaults after its reset, ``apb_pready`` low until the APB synchronizer releases.
     - Bench runs ``core_reset`` and ``apb_reset`` (non-default configuration, read-back, first access after ``presetn``).
     - covered: ``core_reset`` and ``apb_reset`` pass (signoff bench at a9dc7d9)
   * - R8
     - high
     - The chroma AC rounding offset of one third equals the luma offset, so synthesis merges them and folds the constant. Moving chroma AC to one sixth then needs about 14 muxes, a class decode and a class flag, over 30 gates.
     - Kept tie-cell constants for each block class, and a block-class tag carried to the quantizer in registers.
     - Netlist query after synthesis that the 30 tie cells and the class tag survive. The metal-only respin with its frozen base layers.
     - netlist query passes on the synthesis of faa605f (``make kept-constants``); respin not yet run
   * - R9
     - medium
     - A spare flop behind a unit's clock gate misses the capture while the engine idles, a spare flop without reset is unknown after reset, and an 80 um grid leaves cells 80 um away by Manhattan distance.
     - Reset-capable spare flops on a ``pclk`` leaf beside the APB registers and on the ungated ``clk`` leaf beside the crossing, with groups placed so that every cell is within 60 um after legalization.
     - Spare-cell script on the routed database, seen once to fail on a bad placement. The respin run for the frame-force bit.
     - in part: on the placed database the spares are 2.35% of cell area, the farthest cell is 52.9 um from one, and the spare flops trace to ``pclk`` and to the ungated ``clk`` (``make check-spares``, e57e682); the routed database and the respin are still to come
   * - R10
     - medium
     - With one lambda for SATD and SSD carried as the SSD lambda, at QP 51 three extra mode bits cost more than any 4x4 SATD, so every block takes the predicted mode. Flat content ties every cost and there was no tie rule.
     - The header carries the SATD lambda and the SSD lambda is its square, formed once a pair. Widths and tie rules are in the specification.
     - Bench run ``qp_extremes``: QP 0 and 51, flat pictures of 0 and 255, against the model.
     - covered: ``qp_extremes`` passes (signoff bench at a9dc7d9)
   * - R11
     - medium
     - With 10 ns in and 10 ns out on a 20 ns ``pclk`` and 0.6 ns of uncertainty, a path from an APB input to an APB output has -0.6 ns before any logic.
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from registers.
     - Timing at placement shows no path from an APB input to an APB output. Bench run ``apb_regs`` checks transfer timing.
     - covered: ``apb_regs`` passes (signoff bench at a9dc7d9), and the repaired placement of rtl-07 has no path from an APB input to an APB output
   * - R12
     - low
     - The plan had every SRAM pin as met4 on the horizontal edges. Address and control pins are met3 on the vertical edges.
     - Floorplan corrected; the channels carry the address pins.
     - Floorplan run and its CI check of macro orientation.
     - covered: the floorplan check holds every SRAM orientation (``make flow-check``)
   * - R13
     - low
     - The clock trunk from the north edge to the logic is about 1.2 mm, not 1 mm.
     - Floorplan text corrected.
     - Clock-tree script for insertion delay and skew.
     - open: the tree of run flow-19 has 3.996 ns of insertion delay at the slow corner against 3.5 ns, and 0.390 ns of skew without derates, with placement parasitics (runs cts-05 to cts-07; trial trees of run cts-01 had 4.9 to 6.6 ns)
   * - R14
     - low
     - At 16 lanes a field beat needs four words a cycle from one two-port source RAM, so the field 16x16 and chroma searches do not halve.
     - Schedule corrected; the block searches use the source block buffers.
     - Throughput run at the chosen ``LANES``.
     - covered: 3,490 cycles at 8 lanes and 2,832 at 16 (run rtl-05)
   * - R15
     - high
     - A reset of one side cuts a configuration or status handshake while the other side may still sample or acknowledge it. A stale acknowledge can end the restarted sender's next request early, and the sender then reloads its payload while the receiver's synchronizer still holds the cut request, so the receiver can copy a value as it changes.
     - Payload registers without reset, a wait before every request until the synchronized acknowledge has been low for eight cycles of the sender's clock, and a ``pclk`` of at least 25 MHz. The core's wait then outlasts the two ``pclk`` periods in which the APB side can still hold a status request cut by a core reset.
     - RTL assertions ``cfg_payload_receiver_idle`` and ``sts_payload_receiver_idle``. Bench run ``cdc_reset`` with reset pulses around ``CTRL`` writes and status transfers. Run rtl-08 with 1,000 short reset pulses a seed.
     - covered at 20 ns ``pclk``: the assertions held over 6,000 pulses on the committed RTL and failed on the earlier waits (run rtl-08). The minimum ``pclk`` is derived from the wait and was not simulated at 40 ns
   * - R16
     - medium
     - After a core reset alone, an open output packet ends without its last word, and the next packet starts with no marker. A receiver that is not reset joins the rest of the old packet to the new one.
     - ``lvl_first`` and ``rec_first`` mark word 0 of every packet, and a receiver discards an unfinished packet when it sees one.
     - Every bench run checks both flags on every word. Bench run ``core_reset`` keeps its receivers out of reset and has them discard the cut packets.
     - covered: all twelve runs check both flags, and ``core_reset`` drops 286 levels and 276 reconstruction words of cut packets at seed 3 (``make function``, 5cd056d)
   * - R17
     - medium
     - The change to one registered view per context in the neighbor manager, made for its global routing overflow (runs flow-14 to flow-16), lets the edge selectors read each view one cycle after its sources. The closest source to a use is the above row. Its last above-right word is captured four cycles before the first preparation step of phase A reads view {0, 0}. A stage of five cycles or more, or a second register added later between the stage and the selectors, gives that step the previous pair's above-right samples. Only pairs with an available above pair reach this window, which in the bench are the second-row pairs of ``rows``.
     - Exactly one register between the sources and the selectors, loaded in every cycle of the unit's clock.
     - RTL assertion, at every search command, 8x8 edge request, preparation step 0 to 7 and 16x16 or chroma reconstruction command, that the command's macroblock is the stage's and that the stage equals the live view of the command's context and macroblock. The live four-view selection stays in simulation-only code. The assertion must be seen to fail once in ``rows`` with the stage delayed by five cycles.
     - covered: the bench passes 16 of 16 items with the five assertions (``phase_search_view``, ``phase_recon_view``, ``phase_beat_view``, ``phase_prep_view``, ``phase_edge8_view``), which compare the stage with the live views of both contexts at every command. On a copy with the stage's above samples delayed by five cycles, ``phase_prep_view`` failed in every run (run rtl-12)
   * - R18
     - medium
     - The registered views of the same change add about 1,340 registers on the neighbor manager's gated clock (600 sample bits and 68 availability bits a context). At most 15 registers share a gate copy, so about 90 gate copies join the ``clk`` trunk, which runs while the engine idles. With the own trunk the idle power already misses its 15% (20.6% in flow-16).
     - Register only the four macroblock availability bits of each context and derive the block bits behind the stage. Try first a shared selection by macroblock without registers, which also gives the three selectors two views instead of four, and add the register only if timing needs it.
     - Global routing overflow in the neighbor manager's region, and ``make check-idle-power`` on the tree database of the run that carries the change, both against flow-16.
     - covered: the stage registers the four macroblock bits of each context and derives the block bits behind it. The samples stay registered, as the change intends, and the selection without registers was not tried. In run flow-19 global routing ends without overflow, and idle power is 12.9% of full load on the tree database (placement parasitics)
   * - R19
     - low
     - In the same change the stage's macroblock is a new register, cleared at pair start and set at the field top's macroblock decision, while every command's macroblock (``ps_mb``, ``pr_mb``, ``prep_mb``) is the sequencer's ``phase``. The two differ from that decision to the start of phase B and from the next pair start until its neighbors are ready. No command is sent in either window, because a phase ends only after its searches, reconstruction chains and background 16x16 and chroma passes, and the first command of phase B comes eight cycles after the decision. A later change to the close order or to the end of a phase would break this agreement with no output wrong at once.
     - Take the stage's macroblock from ``prep_mb``, which ``imd_nbr`` already receives, or keep the register with the core reset and assert that it equals ``ps_mb`` at every command.
     - The macroblock part of the R17 assertion, seen to fail once with the register held at 0.
     - covered: the stage takes its macroblock from ``prep_mb``, and the search, reconstruction and beat assertions check that ``ps_mb``, ``pr_mb`` and ``rc_mb`` equal it. On a copy whose stage took the other macroblock, ``phase_prep_view`` failed in every run (run rtl-12)
   * - R20
     - low
     - The same change leaves the predicted-mode and available-mode queries (``u_query``) on the live availability of the four views, indexed by ``mpm_mb`` and ``mask_mb`` from the cost unit. These queries have no valid signal, so neither the lag argument nor an assertion of the change can cover them. If the availability moves into the stage and ``u_query`` is fed from it, the queries of the frame bottom macroblock depend on the stage's timing without any check. That macroblock's availability is the one that differs from the pair's (above always available, above-left from the left pair).
     - Keep the live availability of the four views for ``u_query``. It is a few gates on the pair-start registers, and the stage keeps its own copy.
     - Every bench run, because the frame bottom's availability differs from the frame top's in every pair of the first picture row.
     - covered: ``u_query`` keeps the live availability of the four views, and the bench passes 16 of 16 items (run rtl-12)
   * - R21
     - low
     - With registered views, the view of the frame bottom macroblock is right only if no frame top beat reaches the neighbor manager in phase B. Every chroma beat of the frame top writes ``frame_top_chroma_bottom_row``, and the followed beats of the frame top's winner write ``frame_top_bottom_row``. The sequencer's assertion ``reconstruction_in_phase`` exempts 16x16 and chroma beats, so the rule rests only on the chain flush before the macroblock close.
     - Drop the exemption, so that the macroblock of every reconstruction beat equals the phase.
     - The tightened assertion over the twelve bench runs, seen to fail once with ``CHAIN_FLUSH`` cut so that a phase closes before its last chroma beat.
     - covered: ``reconstruction_in_phase`` now holds for every beat, and the bench passes. On a copy with ``CHAIN_FLUSH`` at 2 and ``chain_flushed`` taken out, it failed in every run (run rtl-12)
