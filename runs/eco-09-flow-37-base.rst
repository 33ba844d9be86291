Run eco-09: both ECOs on the final base of run flow-37
=====================================================

Question
--------

Do the layout scripts of both ECOs apply and route on the final base of run flow-37 (the BUSY change and a spare flop in every group of the 45 um lattice), within the budget of spares and with no cell added or moved?

What ran
--------

``make eco-synth ECO="1 2"`` (the patched copy, with the frame-force patch of commit 7b0043d), then ``make eco-layout ECO="1 2" ECO_THREADS=4`` and ``ECO_THREADS=8`` on ``build/flow/results/6_final.odb`` of run flow-37, beside that run's ``signoff run``, then ``make eco-gds ECO="1 2"``.

Results
-------

- The first layout, with the base's stored access points (then the default), applied both ECOs and stopped in the detailed router with DRT-1231: no access point on RESET_B of ``u_seq/si_slot[1]``, one of the cells whose nets the base's repair stage had to route again (run flow-37).
- The second, with access points computed again (``ECO_PIN_ACCESS = full``, now the default), stopped on the same pin.
- The third (commit of this record) also routes again the nets of the cells of the flow's ``ROUTE_REPAIR_REROUTE_CELLS`` (18 nets, three of them clock leaf nets: ``clknet_leaf_4063``, ``4066`` and ``4221``). It took 38 min at 8 threads with a peak of 20.7 GB: 53 nets touched, 34 touched wires destroyed, routing to 0 violations, 170 antenna violations after routing (the base: 166 nets in its sign-off), every one of the 935,936 instances kept its master, place and orientation.
- ECO 1 moved its eight pins and the tie cells read back 171. ECO 2 took ``spare_flop_1441_sdfrtp_1`` for the sequencer copy, 35.1 um from ``u_seq/t8x8_enable``; the crossing-to-sequencer way went through three spare ``buf_2`` cells (``spare_flop_1226``, ``1270`` and ``1397``) after ``spare_link_0_buf_2``.
- ``count_eco_gates.py``: PASS, 25 cells changed, 15 spares used (at most 30), no cell added or removed.
- ``make eco-gds``: the respin's GDS in 44 s.

Not run
-------

``make eco-signoff`` was started and stopped at once: it takes about two hours (run eco-07: 1 h 51 min), which did not fit the session after the base's sign-off. So the respin on this base has no sign-off, no frozen-layer or layer comparison, and no timing, antenna or electrical figures beyond the router's own antenna count above.
