Run cts-01: clock tree trials
=============================

Three trees were built in a scratch session on the repaired placement of rtl-07 (before scan stitching and spares), each measured at the slow corner with placement parasitics and the project's SDC read after the tree. Each trial took about eight minutes on four threads. The figures are the latencies of register and SRAM clock pins, grouped by the clock gate above them, as the sign-off's mean-arrival procedure reports them.

The first tree, with the tool's defaults and no port buffer, showed two faults at once:

.. code-block:: text

     2    0.442    3.310    2.433    2.433 ^ clk (in)
     1    0.031    0.152    1.064    3.497 ^ delaybuf_68_clk/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     1    0.036    0.088    0.267    6.232 ^ delaybuf_78_clk/X (sky130_fd_sc_hd__clkbuf_16)

The port drove the 0.44 pF wire from the north edge to the root buffer at the middle of the die through the SDC's ``buf_2`` driving cell (3.3 ns of slew, 2.4 ns of delay), and the builder delayed the tree of the ungated registers by eleven buffers (3 ns) to meet the subtrees under the 65 unit clock gates, which it takes for macros. The ungated registers then came at 10.5 ns and the gated ones at 7.4 ns.

A ``clkbuf_16`` at each clock port now drives the wire to the root. It is inserted after the tree is built, because the builder skips a net that a clock buffer already drives (CTS-0105). The other two trials had the port buffer:

==============================================  ============  ============  ==================
Figure (slow corner, placement parasitics)      Trial 2       Trial 3       Trial 3 group
==============================================  ============  ============  ==================
Builder settings                                no delay,     defaults
                                                balanced
                                                levels
Ungated registers, mean latency (ns)            4.29          6.56          ``clk`` port
SRAM clock pins, mean (ns)                      3.95 to 4.07  6.29 to 6.40  SRAMs
Gated registers, group means (ns)               5.39 to 6.73  4.88 to 6.20  seven unit gates
``pclk`` registers (ns)                         1.15          1.15          ``pclk`` port
Setup slack before repair (ns)                  -4.716        -4.704
Hold slack before repair, fast (ns)             -0.876        -0.453
==============================================  ============  ============  ==================

Without the builder's delay, ``-balance_levels`` changed nothing that the figures show, and the ungated registers came 1.1 to 2.4 ns ahead of the gated ones. With it, the spread of the group means fell from 2.8 to 1.7 ns, so the flow keeps the defaults. Both trees miss the specification's 3.5 ns insertion delay and 0.6 ns skew by far. The tree under each unit gate is four or five levels of about 0.45 ns each at the slow corner, and the die, at about six times the planned cell count, is 3.8 mm wide. The worst setup path before repair is a clock gate's enable check, where the gate's clock arrives about 4.7 ns before the registers that launch its enable.

The trials read no extracted parasitics, and the sample of registers behind each group figure is the mean-arrival procedure's, not every register. The flow's own tree is measured by ``scripts/check_clock_tree.py`` on the routed database.
