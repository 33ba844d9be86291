Run rtl-16: transfer receivers armed by a sampled request
==========================================================

After its own reset a transfer receiver must copy nothing until it has seen the request low (*imd_engine interface*, Configuration and status transfers). Both receivers armed themselves from their request synchronizer, ``request_armed <= request_armed | ~cfg_req_sync`` in ``imd_core_link`` and the same with ``sts_req_sync`` in ``imd_apb``. The synchronizer's two stages are reset with the receiver, so at the first edges after the release the receiver read their reset value 0 as a low request and armed itself. A request that had been high across the reset was then copied two edges later.

On the core side this lets a configuration from before a ``CTRL`` write survive a core reset. With ``CTRL`` at 0x5 in the core, the APB side raises a request with that payload, a write of 0x0 ends one ``pclk`` later, and ``rst_n`` falls before the core has seen the request. After the release the core copies 0x5 (``ENABLE`` 1), and a header offered at once is taken, although ``ENABLE`` 0 was written before the reset. On the APB side, a status request that the core held across ``presetn`` was copied after it, and ``STATUS`` then showed a count from before a pair that had completed well over the status lag earlier.

Fix
---

Each receiver has a two-bit register, ``sync_filled``, which is reset with it and fills with ones from the first edge on. The receiver arms only where ``sync_filled[1]`` is set, which is from the third edge after the release, when both synchronizer stages hold a sampled request. A request that was high across the reset is then acknowledged without a copy, the sender drops it, and its next request carries the register's present value. The interface document now says so, and that the bound of 14 ``pclk`` cycles plus 9 ``clk`` cycles for a written ``CTRL`` value counts from the release of the core's reset synchronizer where a core reset falls inside it.

Both respin patches apply to the changed RTL with no fuzz. The respin's bench documentation hunk was renewed, because its context holds the ``cdc_reset`` row of the bench documentation, which changed.

Test
----

``cdc_reset`` ends with 192 rounds, each of which waits 0 to 24 ``pclk`` cycles, writes ``CTRL`` with ``ENABLE`` 0 after 0x1 or 0x5 has reached the core, and asserts ``rst_n`` 0 to 6 ``pclk`` periods after the write's access cycle, with short and long pulses (up to 2.5 µs) at random phases. A header is offered as ``rst_n`` rises and must wait 2 µs. Every 24th round lets its pair through and asserts ``presetn`` across the pair's completion, and 16 ``STATUS`` reads after the APB reset must each read 0 or count the pair. The sign-off runs at most twelve bench runs and twelve are listed, so the rounds joined ``cdc_reset`` rather than a run of their own.

The random wait before the write matters. Without it every round began on ``src_ready``, which locks the write to one phase of the transfer, and the fault showed in none of 96 resets. On the earlier RTL every hit had ``rst_n`` falling within 38 ns of the write.

==========================================  ======================================================================
Build                                       ``cdc_reset``
==========================================  ======================================================================
RTL of this commit (``make function``)      pass: header taken early in 0 of 192 rounds, 0 stale ``STATUS`` reads,
                                            ``src_ready`` at most 381.1 ns after an ``ENABLE`` write
RTL of a652c25, this bench, seed 6          BENCH FAIL, 16 errors: header taken early in 8 of 192 rounds (first in
                                            round 0, 96.1 ns after the release, ``rst_n`` 23.7 ns after the write
                                            of 0x4), 48 stale ``STATUS`` reads in 8 of 8 APB rounds
RTL of a652c25, seeds 1 to 10 (the rounds   fails on every seed, 5 to 19 early headers of 192, 5 to 8 of 8 APB
as a run of their own)                      rounds stale
Only ``imd_core_link`` of a652c25           fails on every seed of 1 to 10 with early headers, no stale read
Only ``imd_apb`` of a652c25                 fails on every seed of 1 to 10 with stale reads only
==========================================  ======================================================================

The runs on the earlier RTL were built by hand (the Verilator command in the bench documentation, with a behavioral model of the two kit cells outside the tree), before the rounds joined ``cdc_reset``. Only the seed 6 line was run on the bench as committed. The same hand build, with a probe that is not committed, measured the first ``CTRL`` copy after a core reset at most 370.4 ns after the reset synchronizer's release over 5 seeds, against the bound of 391.1 ns (14 cycles of 20 ns and 9 of 12.345 ns).

Sign-off groups on this commit (signoff 1.6d, Verilator 5.046):

============================  ==================================================================================
Target                        Result
============================  ==================================================================================
``make function``             lock, design (14 of 14), bench (16 of 16, 44 s), coverage (99.37% lines, 3,452 of
                              3,474; 98.52% branches, 1,202 of 1,220) and mutants pass. Mutants: 28 of 30 caught
                              over all modules (6 proved equivalent by the sign-off's prover) and 19 of 20 in
                              control (1); the draw names the same changes as at d282cb4, and 15, 18 and 105 are
                              now proved equivalent, so 20, 33 and 90 survive. Pair throughput 3,490 cycles.
``make lanes16-bench``        design 14 of 14, bench 16 of 16, 2,832 pair cycles, 78,896 ``STATUS`` reads judged
``make lanes16-fault``        PASS, 11 of 12 runs fail on ``xq_wait_beat``
``make eco-rtl ECO="1 2"``    both patches apply with no fuzz
============================  ==================================================================================

Not covered
-----------

The bench cannot see the transfer's request, so it hits the window by chance: on the earlier RTL between 5 and 19 of the 192 rounds took a header early, depending on the seed. A stale ``T8X8_EN`` copy shows at no port, because the next transfer replaces it long before a pair can start. The gate-level simulation, the crossings check and the layout of this RTL were not run in this record.
