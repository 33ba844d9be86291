Run rtl-14: STATUS.BUSY over the hand-off to the drains
=======================================================

*imd_engine interface* (Order and back-pressure) has the engine busy from the header of a pair until both packets of the last accepted pair have been sent and its above-row write-back is done. Single pairs read back to back over APB showed ``BUSY`` 0 while the levels packet had begun and the reconstruction packet had not (for example ``STATUS`` 0x0400000a with 2 of 391 levels words sent).

Cause and fix
-------------

In ``imd_seq``, ``busy`` is the OR of ``receiving``, ``pair_avail``, a pair state other than idle, and the drain and write-back flags. When a pair leaves the hand-off state, the state returns to idle at the same edge that raises the one-cycle pulses ``lb_decide`` and ``rb_drain_start``, and ``lvl_draining``, ``rec_draining`` and ``wb_pending`` are set from those pulses at the next edge. For that one cycle no term is high. The status register takes ``BUSY`` 0, and if the status sender loads its payload in that cycle, every read for a whole status transfer shows it.

``busy`` now also takes ``lb_decide`` and ``rb_drain_start``. The other hand-offs were read and have no gap: ``imd_src_in`` registers ``receiving`` and ``pair_avail`` from the same next-state terms, so the last queued sample word clears one and sets the other at one edge; ``pair_avail`` falls one edge after ``pair_take``, by which time the pair state has left idle; and the drain and write-back flags end the busy time by design.

Two RTL assertions check the hand-offs in every bench run, so a gap shows in the simulation whether or not a status transfer happens to load in it:

=====================  ==============  ==========================================================================
Assertion              Unit            Rule
=====================  ==============  ==========================================================================
``busy_held``          ``imd_seq``     ``busy`` falls only in the cycle after a drain or the write-back
                                       completes, or when it was held by the source words alone
``receiving_handoff``  ``imd_src_in``  ``receiving`` falls only with ``pair_avail`` high, or after a header error
=====================  ==============  ==========================================================================

A pair cut by a bad header drops ``receiving`` without a hand-off, because its words are discarded (*imd_engine interface*, Order and back-pressure), and both assertions allow for that.

Testbench
---------

The bench run ``rows``, after its 48 streamed pairs, sends the ``rows`` case one pair at a time and then its first 32 pairs again, 80 pairs, each after both packets of the one before and a random gap of 1 to 16 cycles. It reads ``STATUS`` back to back from each pair's last source word until both packets are out and requires ``BUSY`` in every read that ends at least the interface's status lag after the last source word and before the last word of both packets. The part was first written as a run of its own (``busy_status``), but the sign-off runs at most twelve bench runs and left a thirteenth out of its bench group (``bench/runs: 12 runs (at most 12)``, make function at a43c095), so it now follows the streamed part of ``rows``.

Results
-------

Verilator 5.046 with ``--assert``, the ``rows`` run as committed and the earlier ``busy_status`` run, the kit's SRAM models and behavioral models of ``sdlclkp_1`` and ``conb_1``, at the commit of this record and on the RTL of 0a2572e (before the fix):

========================================  =================================================  ================================
Run                                       Before the fix                                     With the fix
========================================  =================================================  ================================
``rows``, ``LANES`` 8                     BENCH FAIL at single pair 3: ``STATUS`` 04000033,  BENCH PASS, 95,150 reads judged,
                                          3 of 391 levels words sent                         about 25 s
``rows``, ``LANES`` 16                    BENCH FAIL at single pair 10: ``STATUS`` 0400003a  BENCH PASS, 78,896 reads judged
``busy_status +seed=7``, ``LANES`` 8      BENCH FAIL at pair 10: ``STATUS`` 0400000a         BENCH PASS, 95,148 reads judged
``busy_status +seed=7``, ``LANES`` 16     BENCH FAIL at pair 3: ``STATUS`` 04000003          BENCH PASS, 78,889 reads judged
``busy_held`` in the twelve earlier runs  fails in 11 of 12 (all but ``apb_regs``)           holds in all 12
========================================  =================================================  ================================

The ``busy_held`` row ran the assertions with the old ``busy`` expression. Its first version, without the source-only term, also failed in ``hdr_errors`` with the fix in place, at a pair cut by a bad header, which is the allowed case above. Seeds 1 to 6, 8 and 9 of a 96-pair version of ``busy_status`` failed on the old RTL too, the latest at pair 57. The ``LANES`` 16 runs used a copy of the RTL with the package parameter edited.

Both respin patches apply to the new RTL with no fuzz, after the context lines of their documentation and bench hunks were renewed. On that patched copy, with its cases regenerated from the patched model, the twelve bench runs pass.

``receiving_handoff`` was seen to fail: with ``pair_avail`` registered from the buffer flags one cycle late in a copy of ``imd_src_in``, ``qp_extremes`` stops at 9,697 ns on the assertion.

Not checked
-----------

The sign-off's bench, coverage and mutant groups are not part of this record (the README's targets table gives the run). The respin's other bench runs were not run on the patched copy here.
