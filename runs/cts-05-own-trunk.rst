Run cts-05: an own clk trunk with delay-balanced branches
=========================================================

The ``clk`` tree was rebuilt on the repaired placement of run flow-14 (``3_2_repair.odb``). Each trial ran the flow's tree stage (``make -f flow/flow.mk cts`` on four threads, with enable buffering and timing repair) and was measured by ``scripts/check_clock_tree.py`` at the slow corner with placement parasitics. Shorter probes ran the same stage script up to the enable buffering, without repair. Nothing was routed or extracted.

Why
---

In flow-14 the tree builder made a binary tree of ``clkbuf_16`` over the 3.8 by 2.5 mm die, with a fanout of one or two at most levels and about 0.4 ns a level at the slow corner. It also built a subtree of two levels under each gate copy, so a gated register sat behind the port buffer, eight or nine trunk buffers, the gate and two more buffers:

.. code-block:: text

    [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 9.
    723 x [INFO CTS-0018]     Created 5 clock buffers.     (one for each gate copy)

Fix
---

The flow now builds the ``clk`` trunk itself (``flow/clock_trunk.tcl``), as the closing notes of the sign-off tool describe under *Clock gates, trunks and fences*. The gate copies (weight 1) and the ungated registers (weight 1/15) on the port's net are split in halves of equal weight across the longer side of their box, into 4 regions, each of those into 8 and each of those into 16. A node has one ``clkbuf_16`` for each of its regions, side by side at its weighted centre, so that each buffer drives one branch, and the last level drives the gate copies and the leaf buffers directly. The ungated registers get ``clkbuf_4`` leaf buffers, about as strong as a ``sdlclkp_4`` copy, in groups of at most 15 within 250 um (half the perimeter of the box). The gate copies take the same bounds, since a group cut by count alone could spread over a millimetre. A ``clk`` register is then behind five cells: the port buffer, three trunk buffers and its gate or leaf buffer. The builder now builds only the ``pclk`` tree, and the SRAM clock pins hang on the trunk's last level as before.

The trunk alone (trial 1) was not balanced, because its branches differ in length and load. Three rounds then legalize the tree, time it at the slow corner and put delay cells (``clkdlybuf4s50_1``, ``clkdlybuf4s25_1``, ``clkdlybuf4s15_1``, ``clkbuf_2``) first ahead of each last-level buffer and then ahead of each gate, leaf buffer and SRAM buffer, by the slack of its latest register to the latest in the tree. The cells must be timed after legalization. Side by side before it, each cell read about 0.1 ns fast, and a tree balanced that way came out 0.35 ns later than its rounds had seen. Taken from the log of trial 4:

.. code-block:: text

    flow: 65 clock gates, 1965 copies added
    flow: clk trunk with fanouts 4 8 16, 548 trunk buffers, 223 leaf buffers, 3578 clock pins
    flow: clock balance round 1, latest register at 4.035 ns, 962 delay cells added
    flow: clock balance round 2, latest register at 3.992 ns, 784 delay cells added
    flow: clock balance round 3, latest register at 3.992 ns, 45 delay cells added

Figures
-------

==============================================  ==============  ==============  ==============  ==============  ==============
Figure (slow corner, placement parasitics)      flow-14         Trial 1         Trial 2         Trial 3         Trial 4
==============================================  ==============  ==============  ==============  ==============  ==============
``clk`` tree                                    builder         trunk 16, 16    trunk 4, 8, 16  trunk 4, 8, 16  trunk 4, 8, 16
Registers for each gate copy                    30              30, 250 um      30, 250 um      20, 250 um      15, 250 um
Balancing rounds (overshoot allowed)            none            none            3 (none)        3 (0.03 ns)     3 (0.03 ns)
Gates and copies                                875             1,378           1,378           1,708           2,030
``clk`` buffers, inverters and delay cells      about 4,600     461             2,072           2,258           2,581
``clk`` insertion delay (ns)                    6.316           4.296           4.186           4.064           3.992
``clk`` skew (ns)                               2.256           1.932           0.671           0.593           0.580
``clk`` path skew (ns)                          2.254           1.740           1.253           1.253           1.167
``pclk`` insertion delay, skew (ns)             1.250, 0.142    1.252, 0.142    1.252, 0.142    1.252, 0.142    1.252, 0.142
``pclk`` path skew (ns)                                         0.239           0.239           0.239           0.239
Setup WNS, TNS after the stage (ns)             -0.863, -98.9   0.083, 0.000    0.090, 0.000    0.003, 0.000    0.032, 0.000
Hold WNS after the stage, fast (ns)             0.050           0.050           0.052           0.051           0.058
Stage time (s)                                  525             256             312             316             324
==============================================  ==============  ==============  ==============  ==============  ==============

The flow-14 buffer count is the sum of the builder's CTS-0018 lines and the SRAM and port buffers in its log. Trial 1's stage stopped on a script error after its last report, because its script was edited during the run, so its figures come from the kept database. Trial 3 was run twice, with the same figures (316 and 313 s). The committed flow is trial 4. The probes, all without repair:

==============================================  ==========  ==========  ==========  ==============================
Probe                                           Insertion   Skew        Path skew   Note
==============================================  ==========  ==========  ==========  ==============================
Trunk 4, 4, 4, gate groups within 150 um        5.016       1.936       2.054       2,431 gates, 42 loads a region
Trunk 4, 4, 16, gate groups within 250 um       4.559       1.857       2.240       leaf buffers 1.2 ns, 1 ns slew
Trial 1, balanced                               4.168       0.674       1.224       port and root slew 0.83 ns
Trunk 4, 4, 16, balanced, SRAM rise and fall    4.434       0.817       1.025       an SRAM pin the latest sink
Trial 2 with weaker early gates and buffers     4.355       0.877       1.364       not taken
Trial 2 with 20 registers for each copy         4.083       0.662       1.241
The same, no overshoot                          4.068       0.615       1.227
Trunk 8, 8, 8, else trial 3                     4.060       0.588       1.205       port and root slew 0.73 ns
Trial 3 with 15 registers for each copy         3.992       0.580       1.167       as trial 4
Trial 3 with 10 registers for each copy         3.991       0.587       1.229       2,782 gates
==============================================  ==========  ==========  ==========  ==============================

A trunk of 16 and 16 regions has one level fewer, but its port net and longest root branches reach 0.83 ns of slew against the SDC's 0.75 ns limit. The trunk of 4, 8 and 16 has at most 0.646 ns (the port buffer, trial 4) anywhere in the ``clk`` tree. The 8, 8, 8 trunk gave the same figures as trial 3 with less margin on slew.

What is left
------------

The insertion delay is still 0.49 ns over the specification's 3.5 ns. The latest path of trial 4 runs through five stages of 0.64 to 0.92 ns each, and the ±5% derates take their share of it:

.. code-block:: text

    clk_port_buffer21191/X                    clkbuf_16  arr 0.854  slew 0.646  fanout  4  wire 0.396 pF
    clkbuf_trunk_clk_1/X                      clkbuf_16  arr 1.769  slew 0.531  fanout  8  wire 0.282 pF
    clkbuf_trunk_clk_1_7/X                    clkbuf_16  arr 2.611  slew 0.532  fanout 16  wire 0.245 pF
    clkbuf_trunk_clk_1_7_12/X                 clkbuf_16  arr 3.348  slew 0.381  fanout  6  wire 0.225 pF
    u_xq/u_clock_gate/u_cell_clone_348/GCLK   sdlclkp_4  arr 3.991  slew 0.288  fanout 14  wire 0.034 pF

The port is 2 mm of wire from the weighted centre of the sinks, and the farthest regions are about 4.3 mm from the port. The platform estimates clock wires on met3 at 0.215 fF/um, so that wire alone costs roughly 1.4 ns of load delay before any gate. Met4 would give 0.148 fF/um, but no layer rule keeps the clock on met4 in routing, so the estimate was left on met3. A shorter tree needs fewer stages on that wire, which was not found.

The skew meets 0.6 ns by 20 ps. The derates alone give 0.38 ns of it at this latency, and the delay cells come in steps of about 0.25 ns, so each driver is left up to 0.22 ns early.

The path skew of 1.167 ns is an SRAM read port against its capture register, whose source is the falling edge at the SRAM:

.. code-block:: text

     2.9553 source latency u_src_odd/u_macro/clk0 v
    -3.8638 target latency u_src_odd/p0_rdata[0]$_DFFE_PP_/CLK ^

At the slow corner the tree's falls ran about 0.53 ns ahead of its rises at the SRAM pins in trial 3, 0.17 ns of it at the port buffer. Timing the SRAM clock pins by the mean of rise and fall made them the latest sinks (probe 4). Cells with a slower fall than rise (``dlymetal6s6s_1``, 0.31 ns apart at light load) could lag the SRAM falls, but were not tried.

Making the early gates and leaf buffers one size weaker, and undoing each swap that made its registers late, was dropped: the in-session timing after the swaps did not match a fresh session, and a ``sdlclkp_2`` with 32 registers was left at 1.1 ns of slew.

Not checked: global and detailed routing of the new tree (its nodes put up to 16 ``clkbuf_16`` side by side), extracted figures, the fast corner's clock figures, hold at the other stages, clock power and the idle power check. The setup and hold figures are the stage's own, with placement parasitics.
