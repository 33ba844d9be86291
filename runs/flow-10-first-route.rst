Run flow-10: first pass to GDS and sign-off
===========================================

This run took the frozen RTL (commit 5cd056d) through every stage of the flow with ``make gds`` and then ran ``make signoff``. It is the first pass that the closure list starts from, so the global router was allowed to end with overflow (``GRT_ALLOW_CONGESTION = 1``) and the detailed router stopped after its initial route and one repair iteration (``DRT_END_ITERATION = 1``). Placement used routability weights at a density of 0.40 (flow-09), and the clock tree stage copied the unit clock gates as in run cts-02. Stages ran on 8 threads, detailed routing on 12.

Stage results
-------------

=====================================  ============  ============  ============  ==============
Stage (slow corner; hold at fast)      WNS (ns)      TNS (ns)      Hold (ns)     Time (s)
=====================================  ============  ============  ============  ==============
Placement, ideal clocks                -11.681       -3,253.9      0.166         1,398
Repair, ideal clocks                   -0.480        -11.110       0.166         2,076
Clock tree, after repair               -0.959        -116.190      0.049         1,835
Global routing, before antennas        -2.492        -208.420      -0.362        1,977
Global routing, after jumpers          -1.018        -128.889      0.042
=====================================  ============  ============  ============  ==============

The global routing rows differ in their parasitics: the first uses the global routes, the second placement estimates, because the router holds no routes in memory after jumper insertion.

Against flow-08 (density 0.40 without routability weights, one gate for each unit), the tree stage ended at -0.959 ns instead of -1.471 ns and -116.2 ns of total slack instead of -243.6 ns. ``scripts/check_clock_tree.py`` on the tree database, with placement parasitics:

.. code-block:: text

    clock_tree: clk   tree  6931 buffers and inverters, 849 clock gates, 26927 sinks, widest net 30 loads, 1 loads on the port net, 120.55 pF of wire
    clock_tree: clk   insertion delay 6.322 ns at u_rec_buf/field_p0_wdata[4]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: clk   skew 2.447 ns over 26927 sinks, earliest 3.875 ns at u_above_0/p1_rdata[1]$_DFFE_PP_/CLK, early derate (at most 0.6 ns)
    clock_tree: pclk  insertion delay 1.231 ns at u_apb/apb_prdata[31]$_DFF_PN0_/CLK (at most 3.5 ns)
    clock_tree: pclk  skew 0.132 ns over 112 sinks, earliest 1.100 ns at u_apb/scratch[14]$_DFFE_PN0P_/CLK, early derate (at most 0.6 ns)

With fewer ungated leaves left after the gate copies, three SRAM clock pins hung on a leaf net 865 to 1,178 um away (``u_src_odd`` port 0 the farthest).

Global routing
--------------

After ten overflow iterations (23 minutes):

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1051980        742580           70.59%             7 /  1 / 9348
    met2           1155291        804981           69.68%             1 /  6 / 7071
    met3           1224812        798690           65.21%             5 /  1 / 12760
    met4            787868        377021           47.85%             1 /  3 / 2206

The 31,385 overflowing edges compare with 81,095 on flow-08's tree database after the same ten iterations (a scratch run on flow-08, which also measured the antenna and routing steps below). One round of jumper insertion took the antenna violations from 6,136 to 5,378:

.. code-block:: text

    [INFO GRT-0012] Found 6136 antenna violations.
    [INFO GRT-0302] Inserted 1210 jumpers for 1032 nets.
    [INFO GRT-0012] Found 5378 antenna violations.

Faults found on the way
-----------------------

Each stopped a stage once, on this run or on the scratch run on flow-08's database, and was fixed in the flow before the stage ran again:

- ``repair_antennas`` with diodes could not legalize 70 of them (DPL-0036) and stopped the stage; its internal search cannot be widened from the flow. Diodes are left out of this pass (``GRT_ANTENNA_DIODES = 0``), and the remaining violations go to sign-off.
- After jumper insertion the router holds no routes in memory (EST-0005 on the stage report), and ``grt::have_routes`` answers 0 on a database read back, although every net carries guides. The stage report falls back to placement parasitics, and the routing stage counts the guides.
- ``detailed_route -bottom_routing_layer`` is deprecated (DRT-0509); the layers now come from ``set_routing_layers``.
- Jumper insertion flags the guides of the nets that it reroutes as congested, and the detailed router refuses them after 13 minutes of pin access (DRT-0352). The routing stage rewrites those guides unflagged when ``GRT_ALLOW_CONGESTION`` is set; ``repair_antennas -allow_congestion`` at global routing would avoid the flags and is left for the next pass.

Detailed routing
----------------

Pin access took 13 minutes, the initial route 42 and the repair iteration 36, at 12 threads and 15.7 GB at most (5,792 s for the stage). The markers fell from 255,484 to 131,292, most of them shorts on met1:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 131292.
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        111      0     12      0     39      0     26      0
    Metal Spacing        0  16731      0   4080      0   9816      0   1277
    Min Hole             0     17      0      4      0      0      0      0
    NS Metal             0      0      0      1      0      0      0      0
    Recheck              0      3      0      3      0      4      0      0
    Short                0  67246     25  12799     50  15830     87   3131

The wires total 19.29 m (met1 5.68 m, met2 5.79 m, met3 5.30 m, met4 2.52 m) with 2,204,273 vias. ``check_antennas`` found 3,431 nets and 5,733 pins in violation. Fill took 231 s and the GDS 60 s (a 423 MB file). ``runs/imd_engine_routed.png`` was the picture of this GDS until run flow-22 replaced it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` started on this GDS at 07:50 and runs the checks one after another. These had ended by 09:26, when this record was written:

=================  ========  ==========================================================================
Check              Result    Figure
=================  ========  ==========================================================================
lock, design       pass
bench, coverage    pass      16 items; coverage 3 of 3
mutants            pass
gatesim            pass      every bench run on the synthesized and the final netlist, four starts each
size               open      209,970 logic cells against at most 111,000
structure, equiv   pass      equiv: the final netlist equals the synthesized one (618 s)
placement, grid    pass
macros, crossings  pass      crossings: every scheme holds, and no scan chain ends on a synchronizer's first stage
antenna            fail      3,431 nets, up to a ratio of 657 on met3 against 400
rtl                fail      13,921 of 24,773 registers not shown equal to the RTL; 2,503 RTL and 2,188 netlist registers without a partner
=================  ========  ==========================================================================

The sign-off run did not reach a verdict. While the kit's DRC deck ran in KLayout, the kernel stopped the run's own process, which held 34 GB after the routing check:

.. code-block:: text

    Out of memory: Killed process 3715 (python3) total-vm:39006968kB, anon-rss:34389892kB, file-rss:80kB, shmem-rss:0kB, UID:0 pgtables:68920kB oom_score_adj:0
    /bin/bash: line 12:  3715 Killed                  signoff run signoff/imd_engine.toml --record

Routing, DRC, LVS, timing, power and IR drop therefore have no result from this run, and ``runs/signoff.csv`` was not written. Whether the 131,292 router markers made the routing check's memory grow was not examined. ``make signoff`` then ran the project's checks with the slow corner's extracted parasitics, which the run had already written:

=====================  ========  ============================================================================
Project check          Result    Figure
=====================  ========  ============================================================================
scan-sim               pass      9 chains (3,363 or 3,364 flops, and 110), compile 291 s
reset-sim              pass      no unknown control output at 679 sample points
check-utilization      pass      40.4% of the free rows, 55.6% of the core with the SRAMs
check-spares           fail      1.89% of cell area (at least 2%), farthest cell 56.8 um
check-clock-tree       fail      clk 7.332 ns insertion (latest at ``u_above_1/u_macro/clk1``) and 3.316 ns skew; pclk 0.127 ns skew
check-idle-power       not read  still running when this record was written
=====================  ========  ============================================================================

With extracted parasitics the tree is 1.0 ns longer than the placement estimate, and its latest sink is an SRAM clock pin that hangs on a distant leaf.

The ``rtl`` miss is new and has not been analysed. The final netlist is proved equal to the synthesized one, and the bench passes on both, so the unmatched registers (renamed, merged or re-encoded by synthesis) are the first thing to look at. The sign-off's routing check held 33 GB of memory while it traced the wires.
