Run flow-36: the base with spare flops through the tree and routing
===================================================================

Question
--------

Run flow-35 (commit bb59caf) placed and repaired the base with a spare flop in every group of the 45 um lattice and the BUSY change, and was stopped in the clock tree stage. What do the extra spare flops do to the tree, idle power, global and detailed routing, and do the spare cells still meet 60 um after the tree?

What ran
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit d7b96e9 on flow-35's build folder, which held every stage's database through the placement repair, at the pinned thread counts (12, and 14 in the detailed router), from 01:34. The tree stage ran again from its start. Global routing stopped the target (below); with ``GRT_ALLOW_CONGESTION = 1`` (commit 60f2eca) ``make signoff`` was started again at 03:10 and reran global routing alone before the stages after it. The project's checks below ran on the tree database, outside make, beside the flow, at low priority.

==================  ========  ==========================================================
Stage               Time      Result
==================  ========  ==========================================================
Clock tree          2,737 s   three balance rounds, latest register at 3.879 ns
                              (placement parasitics); ``repair_design`` 234 slew and 65
                              capacitance misses, 788 buffers on 81 nets (the clock gate
                              clones' enable nets); ``repair_timing`` from -3.315 ns on
                              294 endpoints to -0.283 ns (9 endpoints, worst
                              ``u_nbr/u_edge8/edge8_samples[20]``), 1,383 hold buffers;
                              stage report setup -0.282 ns (TNS -1.442 ns), hold
                              +0.130 ns, 370,025 instances, 2,979,047 um2 (flow-27:
                              1,310 s, -0.037 ns, +0.131 ns)
Global routing      ~1,900 s  stopped: GRT-0116, 92 overflow units after 50 extra
                              iterations (``GRT_ALLOW_CONGESTION = 0``)
Global routing      2,909 s   the same routing, ended with its overflow reported; setup
(again)                       -0.572 ns and hold -0.497 ns at fast with global-routing
                              parasitics before the antenna step; 3,054 antenna
                              violations, 1,206 jumpers on 996 nets, 2,178 left; setup
                              +0.860 ns and hold +0.103 ns in the stage's report on
                              placement parasitics (the jumpers leave no routes in memory)
Detailed routing    10,871 s  first routing converged to 0 violations in 93 min
                              (153,879 after the first pass, 81,677, 74,789, 9,854,
                              then down to 0); 1,445 antenna nets; the antenna round
                              inserted 3,825 diodes and routed from 78,609 violations
                              to 0; 151 antenna nets left (flow-27: 5,215 s in all,
                              1,403 to 111 nets)
Routed repair       started   at 07:00; stopped by the session's end
==================  ========  ==========================================================

Global routing overflow
-----------------------

The router's final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1174393        698213           59.45%             3 /  0 / 28
    met2           1444191        766920           53.10%             0 /  2 /  5
    met3           1347184        628446           46.65%             3 /  0 / 58
    met4            947118        222102           23.45%             0 /  1 /  1
    Total          4912886       2315681           47.13%             6 /  3 / 92

``build/flow/reports/congestion.rpt`` lists 71 gcells, each with an overflow of 1 to 4 on a capacity of 14 to 17. 1,008 of the 1,098 nets that it names are in ``u_nbr``. Most of the overflow is horizontal and stands in a few gcell columns: 36 units in the column at x = 565.8 um (y 607 to 883 um), 14 at 586.5 um, 12 at 434.7 um and 12 at 738.3 um. That region lies north of the channel between ``u_src_odd`` and ``u_above_1``. A count of the tree database's cells in 6.9 um columns over y 500 to 1,050 um (a script that was not committed) shows no peak of cells or of spare area in those columns, and the overflowing gcells do not line up with the rows of the lattice's groups (every 90 um there). So the cause was not isolated. The change from flow-29's routing, which had no overflow, is the spare groups: 2,061 with a flop each against flow-28's lattice (3.55% of the cell area then, 6.11% now), with their clock leaves and scan hops, in the neighbor manager's area, which has overflowed before (rtl-09 to rtl-12). Global routing is repeatable at a fixed thread count: the second run gave the same figures.

Tree database checks
--------------------

On ``4_cts.odb``, with placement parasitics (``scripts/check_clock_tree.py``, ``check_idle_power.py`` and ``check_spares.py``, each with ``--odb`` on that database and its own output folder):

- check-clock-tree: FAIL. clk insertion delay 3.920 ns (at most 3.5 ns) at ``u_rec_buf/g_queue[0].g_entry[9].stored_samples[57]``, skew 0.390 ns over 31,019 sinks without derates (at most 0.6 ns), path skew 1.620 ns at a clock gate's enable check; 9,234 buffers and inverters, 1,335 clock gates, 124.36 pF of wire. pclk: 1.348 ns and 0.015 ns over 119 sinks.
- check-idle-power: PASS, idle 36.313 mW is 13.1% of the full load's 277.319 mW (at most 15%), 93.4% of the registers annotated. flow-28's final database read 11.9% with sign-off's parasitics; the figures are not alike, since these rest on placement parasitics.
- check-spares: PASS, 6.11% of the cell area, farthest cell 39.6 um from a spare gate and 52.0 um from a spare flop, 2,061 groups, clk chains of 3,875 to 3,876 flops; the flops by the APB registers, the crossing, the structure decision and the cost unit are on their planned trees.

Not run
-------

The repairs on the routed database (``route_repair`` and ``route_eco``), fill, the GDS, ``signoff run`` and the project's checks on the final database did not run, so the spare distances after the routed repairs, the slew and antenna figures and the sign-off of this base are not known. The routed database ``5_2_route.odb`` was not timed: the first extraction of the routed database is the repair stage's.
