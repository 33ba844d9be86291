Run cts-02: clock gate copies
=============================

Four trees were built in a scratch session on flow-08's repaired placement (density 0.40, commit 564b11e), with the flow's clock tree script up to the point before timing repair, on four threads. Each was measured by ``scripts/check_clock_tree.py`` at the slow corner with placement parasitics. The tree of flow-08 is the baseline.

In flow-08 each unit clock gate drove all of its unit's registers, up to 4,884 of them (``u_iqr``), spread over a millimetre or more. The builder gave each gate a subtree of four or five levels and delayed the ungated registers to match. The trials split each gate's registers into groups by location and gave every group a copy of the gate at its centre (``flow/clone_gates.tcl``). A copy has the gate's own enable, scan enable and clock.

=========================================  ==========  ==========  ==========  ==========  ==========
Figure (slow corner)                       flow-08     Trial 1     Trial 2     Trial 3     Trial 4
=========================================  ==========  ==========  ==========  ==========  ==========
Registers for each gate copy               one gate    150         150         150         30
Gate cell                                  sdlclkp_1   sdlclkp_1   sdlclkp_1   sdlclkp_1   sdlclkp_4
Builder's delay balancing                  yes         yes         yes         no          no
Other builder settings                                             buffers     balanced    balanced
                                                                   300 um      levels      levels
Gates and copies                           65          189         189         189         849
``clk`` insertion delay (ns)               7.662       8.364       8.120       6.632       6.002
``clk`` skew (ns)                          3.246       3.907       3.355       2.812       2.179
Setup slack before repair (ns)                         -9.445      -9.687      -6.396      -24.685
Hold slack before repair, fast (ns)                    -0.924      -0.825      -0.523      -0.287
=========================================  ==========  ==========  ==========  ==========  ==========

The flow-08 figures were measured after timing repair, which adds no clock buffer.

With the builder's delay balancing, the copies made the tree longer. The builder still took each copy for a macro with the latency of its subtree, and put chains of up to seven ``delaybuf`` cells (2.1 ns) ahead of the ungated registers. Buffers every 300 um changed little. Without the balancing, the tree above the gates is an even tree of eight ``clkbuf_16`` levels, 0.4 to 0.7 ns each at the slow corner, which reaches the first leaves at about 4.2 ns:

.. code-block:: text

     1    0.365    0.556    0.652    0.790 ^ clk_port_buffer21449/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.167    0.273    0.684    1.475 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
     ...
    11    0.240    0.374    0.535    4.215 ^ clkbuf_5_5__f_clk/X (sky130_fd_sc_hd__clkbuf_16)

In trial 3, a copy with 150 registers added its own delay and two buffer levels below it (about 1.5 ns), which was most of the skew. In trial 4 a copy in ``sdlclkp_4`` with about 30 registers stands where a leaf buffer would, and the skew fell to 2.179 ns. The setup slack of trial 4 before repair is a fault of the trial, not of the tree: each enable net then reached up to 168 gates from one ``buf_2`` (20 ns of slew). The flow's tree stage now runs ``repair_design`` after the tree, ahead of timing repair. On trial 4, ``repair_design`` (109 s) and then setup repair (704 s) left a worst setup slack of -0.78 ns and a total of -83.7 ns, with placement parasitics and without hold repair.

The flow takes trial 4's settings (``CTS_GATE_GROUP = 30``, ``CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4``, ``-no_insertion_delay -balance_levels``). The specification's 3.5 ns insertion delay and 0.6 ns skew are still missed. Eight levels of ``clkbuf_16`` at the slow corner take about 4 ns, on a die of 3.8 by 2.5 mm. What is left of the skew comes from the gate copies, the SRAM clock buffers and uneven branches, and was not analysed further. No trial was routed, and only trial 4 was repaired.
