Run rtl-11: reconstruction edges without a second selector
=========================================================

Global routing overflows in the neighbor manager in every pass so far (flow-07 to flow-13), and the second full copy of its edge selector, ``u_recon_edge``, is one of the largest sources: 37,163 entries of flow-13b's congestion report, 6.8k cells, and 3,336 input bits, about 2,200 distinct neighbour-array bits that also feed the three other selectors. Run rtl-09 showed that in every bench run the reconstruction edge equalled the last search edge of the same block. This is a change after the RTL freeze; these runs are its reason.

Change
------

``u_recon_edge`` is gone. ``pr_edge_samples`` and ``pr_edge_available`` are now a register that loads one cycle after a reconstruction command, as before:

- 4x4 blocks take the edge that their search produced. ``imd_nbr`` keeps the search edge of each 4x4 block in a store of two contexts by four slots (848 bits), indexed by the block's source-buffer slot (``ps_tag[5:4]`` and ``pr_tag[5:4]``).
- 16x16 and chroma blocks take their above and left samples from the preparation selector in ``imd_nbr_prep``, which already reads all four views and is idle while reconstruction runs. Its above and left steps are now separate, so that a command can pick the samples of one 4x4 block.
- 8x8 blocks load nothing, because the predictor filters its own 8x8 references.

Two assertions guard the conditions that this rests on:

- ``recon_from_store |-> kept_block[pr_ctx][pr_slot] == {pr_mb, pr_sub}``: the slot still holds the block. The block four later in the same context reuses the slot, and its source is loaded, and so searched, only after this block's reconstruction has left the predictor lanes.
- ``!(recon_valid && (prep_valid || busy))`` in ``imd_nbr_prep``: preparation and reconstruction never share a cycle. Both preparations run at the start of a phase, search waits for them, and every reconstruction command waits for a search decision.

Each assertion stopped the bench on a scratch copy in which its condition was broken on purpose. A scratch checker that ran the old selector beside the new logic found the reconstruction edge bit-identical in every 4x4, 16x16 and chroma command of the 12 bench runs and of three more seeds. That is evidence from simulation; the argument that a kept edge is still the live one rests on the block dependencies (every block that could overwrite a neighbour sample of block X depends on X), not on a proof.

Results
-------

``make function`` with the change (four threads): bench 16 of 16, pair cycles 3,490, coverage 99.36% of lines and 98.52% of branches, mutants 28 of 30 and 19 of 20, survivors listed in the bench's own documentation.

=====================================  ==============  ==============
Synthesized cells                      before          after
=====================================  ==============  ==============
``u_nbr`` own logic                    11,573          14,096
``u_search_edge``                      6,983           6,983
``u_recon_edge``                       6,836           none
``u_prep``                             6,182           5,580
``u_edge8`` and ``u_query``            5,589           5,589
Neighbor manager                       37,164          32,249
Design                                 228,205         223,455
=====================================  ==============  ==============

The neighbor manager's area stays about the same (288,051 to 288,978 um2), since the store's flip-flops cost what the selector saved; the gain is in wiring, which global routing of run flow-14 measures. The counts come from ``make -f flow/flow.mk synth`` in a scratch checkout with the synthesis of run rtl-10.
