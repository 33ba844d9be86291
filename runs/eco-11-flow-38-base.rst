Run eco-11: both ECOs on the final base of run flow-38
=====================================================

Question
--------

Do both ECOs still apply and route on the base after the last repair round (run flow-38: 10 hold delay cells added and 8 cells resized on flow-37's base), within the budget of spares and with no cell added or moved?

What ran
--------

At commit 15570e7, ``make eco-layout ECO="1 2" ECO_THREADS=8`` on ``build/flow/results/6_final.odb`` of run flow-38, with the patched copy of run eco-09, then ``make eco-gds ECO="1 2"``, beside the base's ``signoff run --only slack,electrical,antenna,clocks`` (run flow-38).

Results
-------

- Both ECOs applied as on flow-37's base (run eco-09): ECO 1 moved its eight pins, and ECO 2 took ``spare_flop_1441_sdfrtp_1`` for the sequencer copy, 35.1 um from ``u_seq/t8x8_enable``, with the crossing-to-sequencer way through spare buffers.
- 53 nets touched, the wires of 34 touched nets and of the 18 nets on the cells of ``ROUTE_REPAIR_REROUTE_CELLS`` destroyed; the router ended with 0 violations.
- 170 antenna violations in the router's count after routing (the base: 166 in flow-38's ``route_eco`` count).
- ``count_eco_gates.py``: PASS, 25 cells changed, 15 spares used (at most 30), no cell added or removed.
- 46 min at 8 threads with a peak of 20.7 GB; the GDS in 67 s.

Not run
-------

``make eco-signoff`` (2 h 55 min in run eco-10) did not fit the session, so the respin on this base has no sign-off, no frozen-layer check and no layer comparison. The respin's pending rows carry eco-10's figures, on flow-37's base.
