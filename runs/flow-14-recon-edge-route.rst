Run flow-14: global routing without the second edge selector
=============================================================

The flow at commit 00138d7 (RTL with the changes of runs rtl-10 and rtl-11, floorplan of run flow-13), run from an empty build folder through global routing with ``make grt`` at 12 threads. It measures what the neighbor manager's change did to routing, which run rtl-11 could not show from cell counts. The run stopped at global routing, as planned. No detailed routing, GDS or sign-off verdict was made from it.

Synthesis and the rtl check
---------------------------

``signoff run --only rtl,size`` on this synthesis, with a copy of the sign-off configuration that points its database at the synthesized one:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 36 s
           fail cells: 2.1368e+05 cells (at most 1.11e+05), buffers and ties aside; 74000 planned
   PASS  rtl          7 of 7 items passed, 1834 s
           note: not a full proof: 207 of 84630 compare points rest on 20000 random cycles (u_cost.stage2_difference[0][10], ...)

Every register pairs with the RTL. The 207 compare points that rest on random cycles are a weakness, as in run rtl-10 (197 there).

Global routing
--------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1050944        670951           63.84%             5 /  1 / 2596
   met2           1155281        723475           62.62%             1 /  5 / 1017
   met3           1225079        718887           58.68%             4 /  1 / 3095
   met4            788522        319165           40.48%             1 /  3 / 422
   Total          4219826       2432478           57.64%            11 / 10 / 7130

The overflow fell from 41,747 edges (flow-13b) to 7,130, with 21.9 m of wire. The congestion report still names the neighbor manager first (``u_nbr`` 29,200 net entries, ``u_search_edge`` 13,333, ``u_edge8`` 6,033, ``u_prep`` 2,918), then ``u_above_1`` (1,615) and ``u_cost`` (903). The overflow lies in one region: the spine above ``u_above_1`` and the channel west of it, 500 to 1,250 um east and 250 to 1,000 um north, with 1,593 edges in the 250 um square at (500, 500). 2,032 of the report's entries (2,299 edges) are gcells with no capacity over ``u_above_1`` itself, where the router sent the region's surplus across the macro.

Results
-------

=============================================  ===================  ===================
Figure (slow corner; hold at fast)             flow-13b             flow-14
=============================================  ===================  ===================
Cells at synthesis (``signoff --only size``)   228,196              223,450 (213,680 logic)
Worst slack after placement, ideal clocks      -16.326 ns           -12.184 ns
Slew / capacitance violations found by repair  18,435 / 863         17,943 / 701
Repair stage, WNS / TNS                        -0.095 / -0.095 ns   +0.067 / 0.000 ns
Tree stage, WNS / TNS / hold                   -0.876 / -107.9 /    -0.863 / -98.9 /
                                               +0.044 ns            +0.050 ns
Clock tree at the tree stage (placement        not measured         clk 6.316 ns insertion, 2.256 ns skew;
parasitics, ``make check-clock-tree``)                              pclk 1.250 ns, 0.142 ns
Global routing overflow (edges)                41,747               7,130
Worst slack at global routing (GRT RC), hold   -1.198 / -0.329 ns   -0.881 / -0.315 ns
Instances after the tree                       not recorded         348,784
Stage times (s): place, repair, tree, route    not comparable       561, 925, 525, 529
=============================================  ===================  ===================

Flow-13b ran at six threads on flow-12's synthesis, so its figures compare with these only where they differ widely.

The worst setup paths at global routing start at ``u_seq/si_valid`` and end at ``u_nbr/final_right_column`` (-0.881 ns), then the scan enable into ``u_apb/scratch`` (-0.704 ns, a path of the flow's constraints only, where the scan enable is free). The hold misses at global routing are shift paths between neighbouring flops of a chain in ``u_lvl_buf`` (-0.315 ns), repaired at the tree stage with placement parasitics. Antenna repair with jumpers found 5,120 violations and left 4,293.

What this run did not check
---------------------------

``make function``, ``make kept-constants``, ``make flow-check`` and ``make flow-early`` passed on this commit's sources and placed database. Detailed routing, the final checks and sign-off were not run.
