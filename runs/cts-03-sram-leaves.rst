Run cts-03: SRAM clock leaves and the subtrees under the gate copies
====================================================================

Two clock trees were built in scratch folders on the repaired placement of run flow-10 (``3_2_repair.odb``, flow at 3178ea1, RTL 5cd056d), on four threads. Each was measured by ``scripts/check_clock_tree.py`` at the slow corner with placement parasitics, as in cts-02. The tree database of flow-10 is the baseline. Neither trial was repaired, routed or extracted.

Why
---

In the sign-off of flow-10 the latest clock sink, with extracted parasitics, was an SRAM clock pin (``u_above_1/u_macro/clk1`` at 7.332 ns). The tree stage hangs each SRAM clock pin, through a ``clkbuf_8`` beside the pin, on the net that feeds the nearest ungated leaf buffer. Most registers beside the SRAMs are gated, so the nearest ungated leaf buffer lay 224 to 1,178 um away, and the buffer beside the pin drove a wire of that length.

Trial 1: gate inputs as leaves
------------------------------

The clock input of every clock gate and gate copy was added to the leaves that an SRAM clock pin may hang on (``flow/cts.tcl``). A gate's clock input lies on the same tree level as an ungated leaf buffer's input, so the SRAM buffer still sits one level below the branch that clocks the registers of that leaf. The search then found 864 leaves in place of 55 ungated leaf nets, and the distance from each SRAM clock pin to its leaf fell:

===========================================  ==================  ==================
SRAM clock pins (18)                         flow-10             Trial 1
===========================================  ==================  ==================
Longest distance to the leaf (um)            1,177.7             748.6
Pins farther than 300 um                     15                  6
Median distance (um)                         619                 114
===========================================  ==================  ==================

The six pins still farther than 300 um are on SRAM sides with no gated or ungated leaf near them: ``u_lvl_2/clk1`` (748.6 um), ``u_lvl_0/clk1`` (628.6 um), and ``clk0`` of ``u_above_0``, ``u_above_1``, ``u_src_even`` and ``u_src_odd`` (405 to 447 um). With placement parasitics the tree's figures did not move (insertion 6.322 ns, skew 2.447 ns, latest sink ``u_rec_buf/field_p0_wdata[4]``), since the SRAM pins were not the latest sinks there. The change is kept in ``flow/cts.tcl``; its effect on the extracted figure waits for the next routed pass.

Trial 2: no subtree under the gate copies
-----------------------------------------

The tree builder's log of trial 1 shows that it built a subtree under every gate copy, not only the tree above them:

.. code-block:: text

    684 x [INFO CTS-0018]     Created 5 clock buffers.     (path depth 2)
    165 x [INFO CTS-0018]     Created 3 clock buffers.     (path depth 1)
          [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.   (net clk)

So a gated register sat behind eight or nine ``clkbuf_16`` levels, the gate copy and one or two more buffer levels, and the tree held 6,931 buffers. The statement in cts-02 that a copy in ``sdlclkp_4`` stands where a leaf buffer would was therefore wrong for the tree below the copy. Trial 2 built the tree on the root nets only (``clock_tree_synthesis -clk_nets {clk pclk}``), so that each copy drives its registers directly:

===========================================  ==================  ==================
Figure (slow corner, placement parasitics)   Trial 1             Trial 2
===========================================  ==================  ==================
Buffers and inverters in the clk tree        6,931               880
Clock wire (pF)                              119.88              92.64
``clk`` insertion delay (ns)                 6.322               6.643
``clk`` skew (ns)                            2.447               2.573
===========================================  ==================  ==================

The insertion delay rose although the buffers fell to an eighth. The latest sink moved from ``u_rec_buf/field_p0_wdata[4]`` to ``u_iqr/dc_start_period[1]``, and its clock path in trial 2 shows why: a copy whose 31 registers are spread over a wide area drives 0.290 pF alone, with 1.3 ns of slew:

.. code-block:: text

    13    0.402    0.607    0.649   16.662 ^ clkbuf_6_46__f_clk/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.050    0.113    0.472   17.134 ^ clkbuf_leaf_431_clk/X (sky130_fd_sc_hd__clkbuf_16)
    31    0.290    1.304    1.128   18.262 ^ u_iqr/u_clock_gate/u_cell_clone_167/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The groups are cut by count (strips by x, then groups by y), not by size, so a unit whose registers are sparse gets groups a millimetre across. Above the gates, both trials have the same tree: the port buffer, the root and six or seven more ``clkbuf_16`` levels, mostly with a fanout of one or two, at 0.36 to 0.69 ns each. That is about 4 ns before any gate.

What follows
------------

Trial 2 is not taken. Both trials show that the specification's 3.5 ns cannot be met by the builder's binary tree on this die: its levels alone take about 4 ns at the slow corner. The next pass needs gate groups bounded in size as well as in count, no subtree under small groups, and a trunk with a higher fanout per level than the builder's two.
