Run rtl-09: search and reconstruction edges of the same block
============================================================

The neighbor manager gives the predictor a reference edge for every search command and for every reconstruction command, through two copies of the same selector (``u_search_edge`` and ``u_recon_edge``, 7.0k and 6.9k cells at synthesis). Each copy multiplexes 13 samples out of four views of every neighbour array, and their nets are 37,163 and 34,903 of the congestion report's entries in run flow-13b. This run asked whether the reconstruction copy computes anything that the search copy has not already given.

Method
------

A simulation-only checker was added to a scratch copy of ``imd_engine.sv`` (RTL 5cd056d, not committed) and the bench ran with ``signoff run --only bench`` (16 of 16 items passed). The checker kept the edge and availability bits that the search selector gave each command, keyed by context, macroblock, kind and sub-block, one cycle after ``ps_valid``, where the predictor's lanes read them. One cycle after each ``pr_valid`` it compared the reconstruction edge with the kept edge of the same key. It also counted the cycles with both commands valid, and for each reconstruction the number of distinct keys searched since its own key's last search.

Results
-------

Summed over the 12 bench runs:

=====================  ==================  ==========  =================================
Kind                   Reconstruction      Different   Keys searched in between, at most
                       beats compared
=====================  ==================  ==========  =================================
4x4                    16,820              0           6
8x8                    16,768              0           10
16x16                  33,680              0           151
Chroma                 16,768              0           68
=====================  ==================  ==========  =================================

Every reconstruction key had been searched before, and both commands were valid in 76,682 cycles.

In these runs the reconstruction edge was always the last search edge of the same block. Sharing one selector between the two streams would stall one of them in those 76,682 cycles. A store of search edges for the reconstruction stream would need a depth that holds 151 keys for 16x16 unless the kinds are split, and any bound that the design relies on has to come from the sequencer's structure and be guarded by an assertion; the bench is evidence, not proof. 8x8 reconstruction does not read this edge at all (the lanes take the filtered 8x8 references). No RTL change has been made from this run yet.
