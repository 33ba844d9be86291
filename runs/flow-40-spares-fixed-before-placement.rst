Run flow-40: spare groups fixed before global placement
========================================================

With a scan flop in every spare group of the 45 um lattice, the base of runs flow-35 to flow-39 met the 60 um spare target but left 92 global-routing overflow units in the neighbor manager (flow-36), and the detoured nets behind them gave a setup miss, 566 slew pins, 166 antenna nets, a late spare flop at the port registers and a clock tree 1.6 ns longer than flow-28's. The groups, about 18,500 cells, were dropped on the placed logic after global placement and legalized together with it, with moves of up to 600 um allowed.

Change
------

``flow/place.tcl`` now lays the groups before global placement (``lay_spares`` in ``flow/spares.tcl``). Each cell of a group goes on the free sites nearest its point, the flop centred on it and the others packed beside it, clear of the tap cells and with a free site on each side of the tie cell, and is fixed (``FIRM``). The placer then treats the groups as blockages and spreads the logic around them. After global placement ``join_spares`` gives each spare flop the clock net and scan enable of the nearest register, adds the eight unit groups, which are placed with the logic, and stitches the chains. Since no legalization moves a spare flop before repair, the lattice pitch is 50 um instead of 45 um, and there are 1,691 lattice groups against 2,061. ``flow/repair.tcl`` releases the spares to legalization at its start.

Runs
----

Synthesis to the power grid on the RTL of run rtl-16, then placement to global routing, at 12 threads, from an empty build folder:

==========================  =========  ======================================================================
Stage                       Time (s)   Result
==========================  =========  ======================================================================
synth                       209
floorplan to pdn            42
place, first try            1,004      stopped: ``scan flop spare_flop_0_sdfrtp_1 has no clock from clk or
                                       pclk`` (the chains were stitched before the spares had clocks)
place, second try           879        stopped in ``check_placement``: ``[WARNING DPL-0011] Padding check
                                       failed (1691)``, every spare tie cell abutting its neighbours
place                       776        1,691 lattice groups (81 of them filling holes) and 8 unit groups,
                                       15,219 cells fixed, 1,699 spare flops
repair, first try           2,264      stopped in ``check_placement``: ``Overlap check failed (60)`` and
                                       ``Padding check failed (109)``; repair had made
                                       ``spare_flop_906_sdfrtp_1`` an ``sdfrtp_2`` in place, over a tap cell,
                                       and put new cells beside fixed tie cells
repair                      2,150      setup -0.144 ns, hold +0.156 ns
cts                         965        setup -2.866 ns, hold +0.128 ns (see below)
grt                         765        no overflow; setup -1.813 ns (see below), hold -0.148 ns at the fast
                                       corner with global-routing parasitics
==========================  =========  ======================================================================

Global routing, before its antenna round (``grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1176264        695146           59.10%             0 /  0 /  0
    met2           1444191        727091           50.35%             0 /  0 /  0
    met3           1347184        585942           43.49%             0 /  0 /  0
    met4            947118        197523           20.86%             0 /  0 /  0

The one setup miss at the tree and at global routing, equal to the total negative slack, is the path from ``scan_en`` to the scan enable of ``spare_apb_1_sdfrtp_1`` on ``pclk``, under the crossing bound of 12.345 ns that the flow's constraints give every ``clk`` launch into ``pclk``. The flow leaves ``scan_en`` free so that shift paths get hold repair. Every sign-off mode holds ``scan_en`` constant, and the path does not exist there. Without it the worst setup slack after the tree was -0.019 ns (``u_pred/u_recon_lanes``), and at global routing every other endpoint met setup.

Figures on the stage databases against the earlier bases:

=========================================  ==============  ======================  ==================
Figure                                     This run        Lattice base, 45 um     flow-28's base
=========================================  ==============  ======================  ==================
Global-routing overflow                    0               92 (flow-36)            0 (flow-27)
Setup at global routing, flow's worst      -1.813 ns,      -0.572 ns (flow-36)     +0.443 ns (flow-27)
                                           else met
clk tree on the tree database, placement   3.858, 0.349,   3.920, 0.390, 1.620     not measured
parasitics: insertion, skew, path skew     0.891 ns        (flow-36)
Spare flops                                1,699           2,069                   471
Farthest cell from a spare flop            54.3 um placed, 51.6 um placed,         108.9 um placed
                                           55.0 um at grt  52.0 um final           (flow-31's reading)
Spare area                                 6.78% placed,   8.11% placed,           3.55% final
                                           5.12% at grt    6.08% final
=========================================  ==============  ======================  ==================

``make check-spares`` passed on the placed and on the globally routed database (45.4 and 46.4 um from a spare gate). ``make check-clock-tree`` fails on the tree database, as on every earlier base: 3.858 ns against 3.5 ns and a path skew of 0.891 ns against 0.6 ns. A global-routing probe on the placed database (``make -f flow/probes/probe.mk place-grt``, 4 threads) also found no overflow (met1 55.4%, met2 46.0%, met3 42.3%), as it did for flow-41's placement. Run flow-41 laid flow-28's spare groups out on the same RTL beside this run, as the layout that would list the 60 um target as a miss.

Detailed routing at 14 threads, with ``flow/drt.tcl``'s antenna round taking the spacing rules off (run flow-41), reached no router violation in 65 minutes (155,955 violations after the first pass, 88,544 after the first optimization iteration), and the stage kept that routing (``5_2_route_first.odb``). Its antenna check found 1,459 nets over the ratio, and the round put in 3,795 diodes without a stop in its global routing. The router then went from 73,599 violations to 78 after ten iterations, and the eleventh had run for more than ten minutes when this record was written, so the stage had not ended. A clean clone of 6219523 passed ``.ci/run`` with an empty HOME in 4,093 s, at low priority beside the router.

Not done
--------

The routing stages, the repair on the routed database, fill, GDS, sign-off and the respin on this base were not run in this record, so its setup, hold, slew, antenna, port-register and clock-tree figures after routing are not known. The respin's layout script names cells and nets of the earlier base's netlist (``eco/eco2_layout.tcl``), which the RTL of run rtl-16 and the new spare numbering change, and it has not been run on this base.
