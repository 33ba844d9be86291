Run cts-04: a fixed distance between the tree's buffers
=======================================================

Two clock trees were built in trial folders on the repaired placement of the first attempt of run flow-12 (``3_2_repair.odb`` before the tie-cell change of flow-12, synthesized without FSM recoding), on four threads, with ``flow/cts.tcl`` cut after the tree, the SRAM leaves and the port buffers (no enable buffering, no timing repair, no legalization). Each was measured by ``scripts/check_clock_tree.py`` at the slow corner with placement parasitics. Neither trial was routed or extracted.

Why
---

Run cts-03 found that the tree above the unit clock gates is a chain of ``clkbuf_16`` levels with a fanout of one or two, at 0.36 to 0.69 ns each, about 4 ns before any gate. The builder's ``-distance_between_buffers`` places the buffers of each tree segment at a fixed pitch instead of by its delay table, and ``-branching_point_buffers_distance`` puts a buffer at a branch point only when the branch is at least that long. Fewer, more widely spaced buffers on the trunk were the aim.

Figures
-------

Both options were added to the flow's ``clock_tree_synthesis`` call, the branching distance at half the buffer distance:

==============================================  ==================  ==================
Figure (slow corner, placement parasitics)      1,000 um            600 um
==============================================  ==================  ==================
Fewest buffers on a clock path (CTS-0012)       10                  12
Buffers and inverters in the clk tree           6,913               6,961
Clock wire (pF)                                 118.46              119.75
``clk`` insertion delay (ns)                    8.004               8.624
``clk`` skew (ns)                               2.691               3.123
``clk`` path skew, timed register pairs (ns)    2.820               3.309
==============================================  ==================  ==================

The flow's own call gave at least 8 buffers on a clock path, with 6.322 ns insertion and 2.447 ns skew on flow-10's placement (cts-03, trial 1); the tree stage of flow-12, with the flow's own call on its repaired database (after the tie-cell change, so not the same placement as the trials) and after enable buffering and timing repair, measured 6.372 ns and 2.357 ns with 6,892 buffers. A fixed pitch adds levels to the trunk instead of removing them, and the insertion delay grows with them. pclk was the same in both trials (1.239 ns, 0.144 ns skew).

What follows
------------

Neither setting is taken. The trunk's depth comes from the builder's binary topology over a die 3.8 mm wide, not from its buffer spacing; a shorter tree needs a trunk with a fanout above two per level, built by the flow, or a smaller die.
