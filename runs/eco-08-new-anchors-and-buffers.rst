Run eco-08: ECO scripts on the repair database of run flow-35
=============================================================

Question
--------

The BUSY change (commit a43c095) gave ``imd_seq`` new synthesis names, and the spare groups now sit on a 45 um lattice with a flop in each. Do the layout ECO scripts still find their anchors on the new base, and can the frame-force copy's long way from the crossing to the sequencer, which broke the slew, capacitance and antenna limits on the base of run flow-28 (run eco-07), be carried by spare buffers?

What ran
--------

``make eco-layout ECO="1 2" ECO_BASE_ODB=build/flow/results/3_2_repair.odb ECO_ROUTE=0`` on the placement-repair database of run flow-35 (the base at commit bb59caf, whose later stages were running as run flow-36), a trial without routing, at the working copy of this record's commit.

Results
-------

- The first try stopped at ``eco_expect``: ``u_seq/_5452_/A is missing or open``. In the new synthesis ``t8x8_enable`` loads from ``nand(nand(_2370_, t8x8_enable), nand(_2373_, cfg_t8x8))``, read from the netlist ``build/flow/results/1_synth.v``, with ``_2373_`` the pair-start load and ``_2370_`` its inverse. The script's anchors and the sequencer multiplexer's select now name these nets, and the second try's checks all passed (the flat net of ``t8x8_enable`` is the top-level one).
- ECO 1 moved its eight pins and the tie cells read back 171.
- ECO 2 took ``spare_flop_1441_sdfrtp_1`` for the sequencer copy, 35.1 um from ``u_seq/t8x8_enable``, because ``spare_seq_0_sdfrtp_1`` is in use or behind a clock gate.
- The new buffer step gave the crossing-to-sequencer way (1,197.0 um) four spare ``buf_2`` cells, each 11.2 to 33.3 um from its point; the payload bit's way (82.7 um) took none.
- ``count_eco_gates.py``: PASS, no cell added or removed, 25 cells with changed connections, 15 spares used (at most 30); 53 nets touched; all 357,273 instances kept their master, place and orientation.

Not run
-------

No routing, timing, antenna or electrical check ran on the result: the database is not routed, and the respin is built and signed off only on the final base.
